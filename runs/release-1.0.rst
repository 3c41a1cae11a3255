.. ============================================================================
.. release-1.0.rst: release 1.0
.. ============================================================================

=================
Release 1.0
=================

Release 1.0 is commit 239bd84. It was built by one ``make -j4 signoff SIGNOFF_FLAGS=--release`` in a
clean checkout of that commit, with an empty build folder, followed by ``make handoff`` in the same
checkout. Every figure below comes from that run unless another run is named.

Run
===

.. table:: Release run

   ====================  ===================================================================
   Item                  Value
   ====================  ===================================================================
   commit                239bd84
   command               ``make -j4 signoff SIGNOFF_FLAGS=--release``, then ``make handoff``
   started               2026-12-23 17:00:56 UTC
   ended                 2026-12-23 19:47:29 UTC
   elapsed               2 h 46 min 33 s (``make signoff``)
   machine               15 cores, shared with a second clean run for its first 90
                         minutes and with CI for 25 of them
   ====================  ===================================================================

The flow repeated the working build exactly: the top's final DEF has the checksum e4022840 in both,
and forwarding's 2efd3ce5.

Verdicts
========

Each level was judged by the sign-off command with ``--release``, which compares the figures with
runs/signoff.csv (item record) and leaves nothing open.

.. code-block:: text

   forwarding: SIGNOFF PASS forwarding: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   timekeeping: SIGNOFF PASS timekeeping: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   helsingor: SIGNOFF PASS helsingor: 31 passed; not applicable: frozen, rebuilt, faults
   failed: own-checks-layout
   make: *** [Makefile:130: signoff] Error 1
   real    166m33.061s

.. table:: Worst slack per level and mode (ns): setup at slow_1p08V_125C, hold at fast_1p32V_m40C

   ============  =====  ========  ========
   Level         Mode   Setup     Hold
   ============  =====  ========  ========
   forwarding    func   +0.309    +0.052
   forwarding    mbist  +0.309    +0.052
   forwarding    shift  +15.915    +0.052
   timekeeping   func   +0.275    +0.022
   timekeeping   mbist  +0.275    +0.022
   timekeeping   shift  +15.542    +0.022
   helsingor     func   +0.224    +0.106
   helsingor     mbist  +0.224    +0.106
   helsingor     shift  +12.374    +0.074
   ============  =====  ========  ========

Hold at the slow and typical corners is larger at every level. The top's worst setup lies in
``u_rx_fifo_control`` (``residence``), its worst hold in ``shift`` at the fast corner.

.. table:: Main figures of the sign-off command

   ==============================  ==============  ==============  ==============
   Figure                          forwarding      timekeeping     helsingor
   ==============================  ==============  ==============  ==============
   synthesized cells               4,453           23,972          9,351
   standard-cell area (um2)        161,770         569,404         256,291
   core area (um2)                 757,693         857,703         2,999,688
   die area (um2)                  784,692         887,024         6,165,645
   wire length (um)                814,724         1,508,373       926,101
   power (mW)                      10.64           17.43           69.33
   timed endpoints                 10,656          42,465          15,209
   exceptions                      1               1               22
   excepted endpoints              0               0               11,011
   memory test cycles              5,143           5,143           5,143
   dedup cycles per message        8               8               8
   ==============================  ==============  ==============  ==============

The die of 6,165,645 um2 meets the goal of at most 6,170,000 um2.

Project checks
==============

Inside the run, every project check passed but one:

.. table:: Project checks of the release run

   ===========================  ==========  =====================================================
   Check                        Result      Figure
   ===========================  ==========  =====================================================
   check-scan                   pass        8 chains of 984 to 986 flops, 7,875 scan flops,
                                            1,370 shift cycles
   check-xcheck                 pass        RTL and final netlists
   check-flat-timing            fail        4 of 6 sessions: ``summary lacks unclocked_sinks``
   check-skew                   pass        6 of 6 sessions
   check-utilization            pass        53.4% flat (reported, not judged)
   check-pins                   pass        sides, slots, bonding table and pin list
   check-mbist-faults           pass        7 of 7 memories
   check-em                     pass        worst segment 34.5% (top VDD, Metal1); worst pad
                                            16.176 mA (u_pad_vdd_east0) against 1,040 mA
   check-ir-sum                 pass        VDD 0.371% + 0.171% = 0.542%; VSS 0.324% + 0.131%
                                            = 0.455%
   ===========================  ==========  =====================================================

Every bad input was rejected for its planted fault. ``check-flat-timing`` and ``check-skew`` time the
same sessions in one folder, and a check removes a session that it did not finish. The sub-make of the
own checks ran them side by side under the jobserver of ``make -j4``, so ``check-skew`` started the
``func`` and ``mbist`` sessions again while ``check-flat-timing`` was reading them, and
``check-flat-timing`` found their summaries half written. The same fault, with time-outs, struck the
clean run at 56a917d (below). Commit 56fa056 runs the own checks one at a time (``-j1``).

After ``make signoff`` had ended, ``check-flat-timing`` and ``check-skew`` were run alone in the same
checkout (session folder emptied first, 19:34 to 19:44 UTC). Both pass:

.. code-block:: text

   mode   corner            setup_ns   fail   hold_ns   fail
   func   slow_1p08V_125C      0.366      0     0.141      0
   func   fast_1p32V_m40C      2.244      0     0.026      0
   mbist  slow_1p08V_125C      0.366      0     0.141      0
   mbist  fast_1p32V_m40C      2.244      0     0.026      0
   shift  slow_1p08V_125C     12.390      0     0.141      0
   shift  fast_1p32V_m40C     17.582      0     0.020      0
   flat_timing: 6 passed, 0 failed
   skew: 6 passed, 0 failed

At the slow corner in ``func`` the partitions' registers are clocked later than the top's: the means
lie 0.649 ns (forwarding) and 0.704 ns (timekeeping) after the top's registers, whose own arrivals
span 2.181 to 3.054 ns from the pad. Timing meets with this offset, flat and at sign-off.

Hand-off
========

``make handoff`` ran in the release checkout after ``make signoff`` (19:48 to 19:53 UTC, 5 min 20 s):
``handoff: 2442 files, commit 239bd8438030, tree clean``. It holds the chip GDS with seal ring and fill
and each partition's GDS, LEF of each level, each partition's Liberty at the three corners (each
written in a session of its own; forwarding's ``clk_core`` to ``bist_fail[0]`` falls 2.052, 1.325,
0.926 ns from slow to fast), the final netlists with their scan chains, SPEF of each level at each
corner, the SDC of each level by mode, the pin tables (equal to doc/bonding_table.csv and
doc/pin_list.csv) and the reports. The memory test report:

.. code-block:: text

   mem name              clean run  planted fault          fail 6:0   cycles  verdict
   0   RX FIFO           pass       B_DOUT[5] stuck at 1   0000001      5143  pass
   1   TX FIFO           pass       A_DOUT[26] stuck at 0  0000010      5143  pass
   2   window nominal    pass       A_DOUT[63] stuck at 1  0000100      5143  pass
   3   window redundant  pass       A_DOUT[0] stuck at 0   0001000      5143  pass
   4   log low           pass       A_DOUT[37] stuck at 1  0010000      5143  pass
   5   log high          pass       A_DOUT[12] stuck at 0  0100000      5143  pass
   6   delay samples     pass       A_DOUT[31] stuck at 1  1000000      5143  pass
   memory test: 7 of 7 memories pass

The timing tables of the documents (doc/tables, ``make report-tables RUN=release-1.0``) were written
from this run's sign-off folders in the same checkout; rows R4 and R9 of the design review cite them.
The tables were generated after the hand-off, so the checkout differs from the commit only there.

Clean run at commit 56a917d
===========================

A first clean run, at commit 56a917d with the close-3 top layout, started at 15:29:18 UTC and ended
at 18:31:07 UTC (3 h 2 min, beside this run and CI). It gave SIGNOFF PASS with ``--release`` at all
three levels, with the same figures as runs/signoff.csv (setup +0.277 ns and hold +0.019 ns at the
top). Its flat timing then failed (runs/close-4.rst), which commit 239bd84 mended. Within that
``make signoff``, ``check-flat-timing`` and ``check-skew`` ran side by side on the same session
folder on a machine at a load of up to 45, and four sessions of each ran out of their 1,800 s, so both
failed, and the flat timing bad input failed for the same reason; every other own check passed.
``make handoff`` in that checkout built 2,444 files in 7 min 33 s (commit 56a917d, tree clean). Commit
56fa056 runs the own checks one at a time.
