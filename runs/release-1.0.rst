.. ============================================================================
.. release-1.0.rst: release 1.0
.. ============================================================================

=================
Release 1.0
=================

Release 1.0 is commit 8d18f5d. It was built by one ``make -j4 signoff SIGNOFF_FLAGS=--release`` in a
clean checkout of that commit with an empty build folder, followed by ``make handoff`` in the same
checkout, and every sign-off and project check passed. Four such runs were made, at commits 56a917d,
239bd84, e794ab6 and 8d18f5d. The commits after 239bd84 change only the Makefile's order of the own
checks, documents and runs/signoff.csv, and the last three runs built the same layouts (the top's final
DEF has the MD5 prefix e4022840 in each and forwarding's 2efd3ce5; timekeeping's is 9a46ed40 at e794ab6
and 8d18f5d and was not taken at 239bd84), so the sign-off figures below hold for all three. The
sign-off figures of the runs at e794ab6 and 8d18f5d differ only in the RTL simulation's run time. The run at 239bd84 failed one project check inside ``make signoff``.

Runs
====

.. table:: Clean runs

   ==========  ===================  ===================  ==========  ==============  ========  =======
   Commit      Started (UTC)        Ended (UTC)          Elapsed     Sign-off        Own       Hand-off
                                                                                     checks    files
   ==========  ===================  ===================  ==========  ==============  ========  =======
   8d18f5d     2026-12-23 23:09:49  2026-12-24 00:23:09  1 h 13 min  PASS, 3 levels  all pass  2,442
   e794ab6     2026-12-23 21:17:16  2026-12-23 22:31:38  1 h 14 min  PASS, 3 levels  all pass  2,442
   239bd84     2026-12-23 17:00:56  2026-12-23 19:47:29  2 h 47 min  PASS, 3 levels  1 failed  2,442
   56a917d     2026-12-23 15:29:18  2026-12-23 18:31:07  3 h 2 min   PASS, 3 levels  2 failed  2,444
   ==========  ===================  ===================  ==========  ==============  ========  =======

The run at e794ab6 had the machine (15 cores) to itself, and the run at 8d18f5d shared it with CI for
its first six minutes; the two earlier runs shared it with each other and with CI, which accounts for
most of the difference in time. Each command ended with:

.. code-block:: text

   8d18f5d:
   forwarding: SIGNOFF PASS forwarding: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   timekeeping: SIGNOFF PASS timekeeping: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   helsingor: SIGNOFF PASS helsingor: 31 passed; not applicable: frozen, rebuilt, faults
   rc=0

   e794ab6:
   forwarding: SIGNOFF PASS forwarding: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   timekeeping: SIGNOFF PASS timekeeping: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   helsingor: SIGNOFF PASS helsingor: 31 passed; not applicable: frozen, rebuilt, faults
   rc=0

   239bd84:
   forwarding: SIGNOFF PASS forwarding: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   timekeeping: SIGNOFF PASS timekeeping: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   helsingor: SIGNOFF PASS helsingor: 31 passed; not applicable: frozen, rebuilt, faults
   failed: own-checks-layout
   make: *** [Makefile:130: signoff] Error 1

Verdicts
========

Each level was judged by the sign-off command with ``--release``, which compares the figures with
runs/signoff.csv (item record) and leaves nothing open. The figures are the same in the runs at
239bd84, e794ab6 and 8d18f5d. At 8d18f5d the record item compared them with the figures recorded on
the same layouts (below) and passed at every level.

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

In the runs at 8d18f5d and e794ab6 every project check passed, with its bad inputs rejected, and gave
the figures below. The run at 239bd84 gave the same figures, with one check failed.

.. table:: Project checks of the clean runs

   ===========================  =======  =======  =====================================================
   Check                        8d18f5d  239bd84  Figure
                                e794ab6
   ===========================  =======  =======  =====================================================
   check-scan                   pass     pass     8 chains of 984 to 986 flops, 7,875 scan flops,
                                                  1,370 shift cycles
   check-xcheck                 pass     pass     RTL and final netlists
   check-flat-timing            pass     fail     6 of 6 sessions (at 239bd84, 4 of 6 sessions:
                                                  ``summary lacks unclocked_sinks``)
   check-skew                   pass     pass     6 of 6 sessions
   check-utilization            pass     pass     53.4% flat (reported, not judged)
   check-pins                   pass     pass     sides, slots, bonding table and pin list
   check-mbist-faults           pass     pass     7 of 7 memories
   check-em                     pass     pass     worst segment 34.5% (top VDD, Metal1); worst pad
                                                  16.176 mA (u_pad_vdd_east0) against 1,040 mA
   check-ir-sum                 pass     pass     VDD 0.371% + 0.171% = 0.542%; VSS 0.324% + 0.131%
                                                  = 0.455%
   ===========================  =======  =======  =====================================================

Flat timing in the run at 8d18f5d (the run at e794ab6 printed the same slacks):

.. code-block:: text

   mode   corner            setup_ns   fail   hold_ns   fail unconstr unclocked unannot runtime_s
   func   slow_1p08V_125C      0.366      0     0.141      0        0         0       0       185
   func   fast_1p32V_m40C      2.244      0     0.026      0        0         0       0       158
   mbist  slow_1p08V_125C      0.366      0     0.141      0        0         0       0       169
   mbist  fast_1p32V_m40C      2.244      0     0.026      0        0         0       0       171
   shift  slow_1p08V_125C     12.390      0     0.141      0        0         0       0        21
   shift  fast_1p32V_m40C     17.582      0     0.020      0        0         0       0        21
   flat_timing: 6 passed, 0 failed
   skew: 6 passed, 0 failed

At 239bd84 ``check-flat-timing`` failed. It and ``check-skew`` time the same sessions in one folder, and a
check removes a session that it did not finish. The sub-make of the own checks ran them side by side
under the jobserver of ``make -j4``, so ``check-skew`` started the ``func`` and ``mbist`` sessions again
while ``check-flat-timing`` was reading them, and ``check-flat-timing`` found their summaries half
written. The same fault, with time-outs, struck the clean run at 56a917d (below). Commit 56fa056 runs
the own checks one at a time (``-j1``), and the run at e794ab6 is the first whole clean run with it.
Run alone in the 239bd84 checkout after ``make signoff``, both checks had passed with the figures above.

At the slow corner in ``func`` the partitions' registers are clocked later than the top's: the means
lie 0.649 ns (forwarding) and 0.704 ns (timekeeping) after the top's registers, whose own arrivals
span 2.181 to 3.054 ns from the pad. Timing meets with this offset, flat and at sign-off.

Hand-off
========

``make handoff`` ran in each checkout after ``make signoff``: at 8d18f5d from 00:23 to 00:26 UTC
(2 min 51 s), ``handoff: 2442 files, commit 8d18f5d39fc4, tree clean``, at e794ab6 from 22:40 to 22:43 UTC
(2 min 59 s), ``handoff: 2442 files, commit e794ab66e225, tree clean``, and at 239bd84 in 5 min 20 s,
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

The timing tables of the documents (doc/tables, ``make report-tables RUN=release-1.0``) were first
written from the sign-off folders of the run at 239bd84; written again from those of the run at
8d18f5d in its checkout after the hand-off, they came out unchanged. Rows R4 and R9 of the design
review cite them.

Recorded figures
================

runs/signoff.csv was written again by ``signoff run signoff/LEVEL.toml --record`` on each level in the
e794ab6 checkout after its hand-off (22:44 to 23:08 UTC, each with its own ``--out``; SIGNOFF PASS on
each level). The partitions' figures did not change. The top's had been recorded on the close-3
layout, before the ECO's second round, and now read the release layout:

.. table:: Recorded figures of helsingor

   ======================  ==========  ==========
   Figure                  close-3     release
   ======================  ==========  ==========
   setup slack (ns)        +0.277      +0.224
   hold slack (ns)         +0.019      +0.074
   cell area (um2)         255,422     256,291
   wire length (um)        920,397     926,101
   power (mW)              69.30       69.33
   ======================  ==========  ==========

Clean run at commit 56a917d
===========================

A first clean run, at commit 56a917d with the close-3 top layout, started at 15:29:18 UTC and ended
at 18:31:07 UTC (3 h 2 min, beside the run at 239bd84 and CI). It gave SIGNOFF PASS with ``--release`` at all
three levels, with the same figures as runs/signoff.csv (setup +0.277 ns and hold +0.019 ns at the
top). Its flat timing then failed (runs/close-4.rst), which commit 239bd84 mended. Within that
``make signoff``, ``check-flat-timing`` and ``check-skew`` ran side by side on the same session
folder on a machine at a load of up to 45, and four sessions of each ran out of their 1,800 s, so both
failed, and the flat timing bad input failed for the same reason; every other own check passed.
``make handoff`` in that checkout built 2,444 files in 7 min 33 s (commit 56a917d, tree clean). Commit
56fa056 runs the own checks one at a time.
