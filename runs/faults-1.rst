.. ============================================================================
.. faults-1.rst: four RTL faults mended and the chip laid out again
.. ============================================================================

======================================================
Run faults-1: Four RTL Faults Mended, Layouts Rebuilt
======================================================

Four faults needed RTL changes: an overrun returned its credit, holdover never rose at
``HOLDOVER_TIMEOUT`` 0xFFFF, ``pps`` pulsed every few cycles in the last second below 2^64 ns, and the
memory clock switches passed both clocks at once after ``rst_n``. Each has a test that fails on the RTL
before its mend and passes after it. The chip was then laid out again from an empty build folder on
2026-12-25 and signed off at every level.

Causes and mends
================

Overrun credit. link_rx ended an overrun group as a discard, and every discard returned a credit, so a
router holding one credit more than the RX FIFO has places lost almost every message sent in every later
egress stall. An overrun is now counted in a Gray count of its own, still added to ``RX_DISCARDS`` and
its interrupt, and returns no credit, so the extra credit is taken back by the first overrun. The port
reset and hunting paths return one credit per seven beats received, each for a message the router paid
for, and were left unchanged.

Holdover at 0xFFFF. The sample age had 16 bits and stopped at 0xFFFF, which is never greater than a
timeout of 0xFFFF. The age now has a 17th bit and stops at 2^16. The announce ages compare with ``>=``
and never pass their timeout, and the probe interval compares in 17 bits, so neither shares the fault.

PPS near 2^64. The next second was added to the target in 64 bits with the carry dropped, so the second
after 18,446,744,073,000,000,000 ns became 290,448,384 ns and was reached at once. A carry now marks the
target as lying past the wrap, and such a target is reached only once the count has wrapped. The next
second after the last whole second below 2^64 is the wrap itself, which gives a pulse. A pulse end is at
most 67,107,840 ns after a second and cannot carry. The other 64-bit time sums wrap modulo 2^64 as the
interface specification defines, or cannot carry.

Memory clock switch. The link side of each switch could leave its port reset with samples taken before
the select rose and turn its enable on beside the core side's. The core side now passes the select on
only once it has seen the link side running, or while ``clk_core`` holds that side in its port reset for
a stopped clock, which lasts until the select falls. An assertion in the RTL checks at every ``clk_core``
edge that the two enables are never on together. The memory test after ``rst_n`` takes 9 to 29 cycles
longer (5,152 to 5,172 in ``check-clock-switch``, 5,153 in the chip testbench).

Tests before and after
======================

Each test was run on the RTL before its mend and on the mended RTL, the runs before the mend on a copy
of the older files. The two unit-bench checks keep that step as their bad input: a patch in tests/cases/
restores the older lines in a copy under build/, and the check must reject it.

.. table:: Tests of the four faults

   ==========================  ================================  ===============================  ===============
   Fault                       Test                              Before the mend                  After
   ==========================  ================================  ===============================  ===============
   overrun credit              chip run ``overrun``: stray       33 of 130 messages lost in       1 lost in the
                               beats into a full and an idle     every stall, router count 37     first stall,
                               RX FIFO, then two egress stalls   then 38, ``RX_DISCARDS`` 0x22    0 in the second,
                                                                                                  count 36
   holdover at 0xFFFF          ``check-timekeeping-units``,      holdover still low 65,539 ticks  rises after tick
                               servo bench                       after the sample                 65,536
   pps near 2^64               chip run ``time`` and             5,971 and 6,757 rises within     one pulse, none
                               ``check-timekeeping-units``       100 us of the last second        until the wrap
   memory clock switch         ``check-clock-switch``, 400       both enables on in 315, pulses   none, shortest
                               resets with running link clocks   down to 0.003 ns                 pulse 3.759 ns
   ==========================  ================================  ===============================  ===============

The chip testbench cannot reach a timeout of 0xFFFF ticks (63 ms), so that case is tested on the servo
alone. A mutant of the new compare that dropped the age's lowest bit, which raises holdover a tick late
for even timeouts, survived the chip testbench at first (timekeeping mutants 26 of 30). The time run now
checks that holdover rises at exactly the (``HOLDOVER_TIMEOUT`` + 1)-th tick for timeouts 0 to 3, on the
tick grid that the ``holdover`` pin shows, and it catches that mutant. Timekeeping then caught 27 of 30.
With the switch's assertion added to the older RTL, every chip run fails at the first ``rst_n``. The
resets run also applies ``rst_n`` six more times at random link clock phases.

First build
===========

``make -j4 signoff`` at commit 963a786 on an empty build folder, from 01:10 to 02:56 UTC. The
partitions had been built once before it, at commit 3b8679a, and were built again because the design
files of both partitions changed between the two commits (the regenerated testbench file lists are an
input of synthesis), so that build only served to start the top early.

- forwarding: SIGNOFF PASS, 29 items, the record included. Its figures equal those of run spares-2
  (setup +0.240 ns, hold +0.051 ns, cell area 163,699 um2), since its RTL and flow did not change.
- timekeeping: SIGNOFF FAIL on one path and on the record. The first ECO round repaired setup on the
  base layout's parasitics and left one path 0.052 ns short on the sign-off extraction, from link_delay's
  test enable flop through three single-drive placement buffers (104, 73 and 94 fF) to a ``u_view``
  register. The second round read that path at -0.053 ns but repaired only hold.
- helsingor: SIGNOFF FAIL on the clocks check (one clock pin at 152.75 ps against 150 ps at the
  typical corner), on the levels check (timekeeping failed) and on the record, whose setup slack
  (+0.665 against +0.277 ns) and synthesized cells (9,577 against 9,351) moved with the new RTL. The
  slow pin is a memory test collar flop of the RX FIFO, 300 um from its level-5 tree buffer on a
  0.168 pF wire. It read 0.187 ns at the slow corner, where the next slowest register clock pin read
  0.133 ns.
- Own checks: ``check-spares`` failed because two spare flops of the top were PLACED, not LOCKED. They
  had kept their sites, but the base route stage's antenna repair had legalized its ten diodes with them
  free. ``check-skew`` failed as in run spares-2 (signoff/pending). Every other check passed.

Three changes to the ECO stage followed, each switched on only where it was found:

- The spare cells are locked again at the start of the ECO, at every level.
- Timekeeping's second round, on the sign-off extraction, repairs setup below 0.15 ns as well as hold.
  It resized one cell, and the estimate went from -0.053 to +0.166 ns.
- The top's second round gives a buffer of its own to each register or memory clock pin whose edge is
  slower than 0.16 ns at the slow corner.

Second build
============

``make -j4 signoff SIGNOFF_FLAGS=--record`` at commit 64fa319 in the same build folder, from 03:07 to
04:13 UTC (1 h 6 min). The ECO stage and everything after it ran again at every level. Forwarding's ECO
gave the same sign-off figures as before. Timekeeping's second round resized one cell. The top's second round
buffered the one slow clock pin (``u_rx_fifo_collar_a/macro_bist_address[4]``, 0.187 ns at the slow
corner) and locked its two spare flops again. The top's floorplan to route stages were kept, since the
partitions' abstracts and latencies did not change. Each level ended with SIGNOFF PASS and recorded
runs/signoff.csv.

.. code-block:: text

   forwarding: SIGNOFF PASS forwarding: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   timekeeping: SIGNOFF PASS timekeeping: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   helsingor: SIGNOFF PASS helsingor: 30 passed; not applicable: frozen, rebuilt, faults, record
   failed: own-checks-layout

The record item is not applicable in a recording run. ``make signoff-levels`` at commit f0adb1f,
without ``--record``, then judged the same layouts against the committed runs/signoff.csv and gave
SIGNOFF PASS with the record included: forwarding and timekeeping 29 items, helsingor 31. The one failed project check is ``check-skew``
(below). The final DEF files have the MD5 prefixes bfb5b87b (forwarding), abbaf041 (timekeeping) and
58d7633d (helsingor).

.. table:: Sign-off figures against run spares-2

   ===========  ==================  ==================  =============  ===========  =============
   Level        Setup (ns)          Hold (ns)           Cell area      Power (mW)   Mutants
                spares-2 / now      spares-2 / now      (um2, now)     (now)        (all, control)
   ===========  ==================  ==================  =============  ===========  =============
   forwarding   +0.240 / +0.240     +0.051 / +0.051     163,699        10.87        28/30, 19/20
   timekeeping  +0.250 / +0.166     +0.043 / +0.045     587,925        17.96        27/30, 16/20
   helsingor    +0.277 / +0.665     +0.100 / +0.100     274,481        72.88        28/30, 17/20
   ===========  ==================  ==================  =============  ===========  =============

Timekeeping's worst path is now the repaired one, from link_delay's test enable flop to
``u_link_delay.u_view.data_out[50]``, at +0.166 ns. The top gained 0.39 ns of setup, and its cell area
grew by 5,337 um2. The three levels hold 33,739 logic cells, 327 more than in run close-2. The timekeeping outline grew with its synthesized area to
1,211.0 x 733.3 um, and the die is unchanged at 6,165,645 um2.

Project checks
==============

Every project check passed but ``check-skew``:

- ``check-flat-timing``: 6 of 6 sessions, setup +0.264 ns (slow), hold +0.021 ns (shift, fast).
- ``check-skew``: at the slow corner the spread of the top is 0.365 ns and of forwarding 0.394 ns
  against 0.300 ns, timekeeping 0.247 ns. The partitions' means are +0.045 and +0.050 ns from the top's
  (met). At the fast corner every figure is met (0.199, 0.247 and 0.103 ns, +0.020 and 0.000 ns). This
  miss stands in signoff/pending.
- ``check-spares``: forwarding 9 clusters (1.41% of its cell area), timekeeping 37 (1.61%), the top 32
  (2.98%), every cell within 200 um of a cluster.
- ``check-scan``: 8 chains of 986 and 987 flops, 7,892 scan flops, shifted in 1,371 cycles.
- ``check-em``: worst grid segment 34.3% of its DC limit (top VDD, Metal1), worst supply pad 17.398 mA.
- ``check-ir-sum``: VDD 0.387% + 0.219% = 0.606%, VSS 0.334% + 0.135% = 0.469%.
- ``check-utilization``: flat 54.7%.
- ``check-xcheck``, ``check-pins``, ``check-mbist-faults``, ``check-pdn-log``,
  ``check-timekeeping-units`` and ``check-clock-switch`` passed, and every bad input was rejected.

Weaknesses
==========

These were found while the mends were tested and are left as they are:

- An overrun now returns no credit, which assumes that the read pointer freed by a message reaches
  link_rx before the credit returned for it can come back as a beat 0. The margin, about 7.5 ns if the
  router answers in the same cycle, was worked out from the RTL and not checked in timing or simulation.
  Were it ever missed, the credit would be lost until ``rst_n``, where the old rule lost the message.
- A router that holds 35 credits stays one short until ``rst_n``. It loses no message.
- Holdover at ``HOLDOVER_TIMEOUT`` 0xFFFF and the PPS pulse at the wrap are tested only on the servo and
  the PPS generator alone, with ``tick`` and the time driven by the unit benches.
- The switch's assertion samples at ``clk_core`` edges, so an overlap shorter than half a cycle between
  them could pass it. ``check-clock-switch`` watches the enables and pulse widths continuously.
- The servo's 40-bit increment adder wraps if ``NOMINAL_INC`` is below 0.5 ns or above 255.5 ns with a
  full correction. The specification sets no range for ``NOMINAL_INC``, and no test covers it.
- The bad-input patches of the two unit-bench checks restore lines of servo.sv, pps_generator.sv,
  gm_select.sv and clock_mux_glitch_free.sv, and must be written again when those lines change.

Not run
=======

No ``--release`` run and no ``make handoff`` were made for this head, so release 1.0 (commit 8d18f5d)
stays the released layout set. The build was not repeated from a clean checkout of the final commit;
its stages were redone by content from the committed files. Gate-level simulation of the new tests ran
only inside the sign-off command's gatesim item.
