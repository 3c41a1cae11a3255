.. ============================================================================
.. spares-2.rst: the last repairs made to converge, the top built, the record
.. ============================================================================

=====================================================================
Run spares-2: Last Repairs That Converge, the Top Built, the Record
=====================================================================

These runs, on 2026-12-24 from commit 2b5e19b onwards, took forwarding through its last repairs,
built the top with the flow of release 1.1 for the first time, and recorded the figures of a clean
build. The first part used the build folder of run spares-1 with the flow changed between runs, and
trial sessions on forwarding's placement; the top was first built as a trial against forwarding's
older views, in a folder of its own. The record is a clean build of commit 94dcd24 and its successors
in an empty checkout.

Forwarding's last repairs
=========================

In spares-1 forwarding's last repairs moved 1,337 cells and routed 851 nets again, and the detailed
route was still at 280 violations after 28 rounds. A trial session stopped after the repairs and
listed every new cell with its spot and where legalization left it:

- With every old cell held, as in release 1.0, the 79 new cells (51 hold buffers, 10 SRAM pin
  buffers, resized and repair buffers) all found a site. Most hold buffers lie on the partition's
  input paths in its western column, which is 90 to 100% full in 50 um tiles from y = 0 to 200 um
  (the same in release 1.0's layout), so they landed 100 to 288 um from their spots.
- Freeing the old cells within 10 um of each new cell (within the 40 um halo and 10 um for a cell in a
  halo), as spares-1 did, only pushed the full column's cells along: 1,254 cells moved.

The legalization now holds every old cell first and frees neighbours only where that fails
(``FLW-0975``). The repairs then moved 79 cells, routed 153 nets again, and the first detailed route
converged in five rounds (1,671, 256, 217, 1 and 0 violations).

The antenna repair that follows then stopped the stage: ``DRT-0352 Input route guides are congested``.
The ECO's global route keeps the wires of every untouched net, so it routes the touched ones around
them and ended with 29 gcells of overflow (``GRT-0115``), and the antenna repair rerouted its diodes'
nets on that result. Trial sessions on the same placement showed:

.. table:: Antenna repair after the ECO route

   ===============================================  ===========================================
   Session                                          Outcome
   ===============================================  ===========================================
   repair in the session of the route               ``DRT-0352``, as in the stage
   route written, repair in a fresh session         24 diodes, routed clean in 7 rounds
   ``grt::clear_route_guides`` before the repair    ``DRT-0352``
   a whole global route first, every net routed     24 diodes, routed clean in 4 rounds
   ===============================================  ===========================================

Each antenna repair in the ECO now follows a whole global route. Forwarding built with both changes
passed every sign-off item but the record (own ``--out``, build folder of spares-1):

.. code-block:: text

   setup_slack_ns=0.23982 hold_slack_ns=0.050568 cell_area_um2=1.637e+05 power_mw=10.867
   fail power_mw: 10.867, recorded as 10.643 (within 0.213)
   fail wire_length_um: 8.5274e+05, recorded as 8.1472e+05 (within 1.63e+04)
   SIGNOFF FAIL forwarding (not signed off): 28 passed; failed: record

Its worst setup path, +0.240 ns against release 1.0's +0.309 ns, runs from a message log read
register through the low log collar's compare to its fail flag. The launching register's clock comes
through a level-4 tree buffer's copy that the fanout split put 0.352 ns behind its driver (which
drives 317 fF), and the capturing register's clock is 0.38 ns earlier; one base-flow buffer on the path
drives 233 fF in 1.08 ns. Forwarding is not trimmed, so this skew stays.

Timekeeping built in the same folder with the same two changes (the trim's groups not yet split)
passed every item but the record: setup +0.250 ns, hold +0.043 ns, cell area 586,020 um2, power
18.089 mW.

Forwarding's third trim attempt
===============================

Trimmed on the routed layout with a window of 0.27 ns and every old cell held (four threads, a folder
of its own), 128 sink groups took the spread from 0.437 to 0.270 ns on the sign-off parasitics, and
the first route, 194 new cells, converged after 33 rounds; three antenna rounds routed clean. In the
second round the new hold buffers found no site with every old cell held, the wider search placed
them far off, and the route stood at 411 violations after 11 rounds when the attempt was stopped for
time. The second round's legalization now frees neighbours as the first does, but forwarding is left
untrimmed in this release.

The top's first build
=====================

The top was built with the flow of release 1.1 against forwarding's older views (a trial: the views'
latency and Liberty came from a forwarding layout that was later replaced). Placement put 32 spare
clusters, 8,187 um2 or 3.95% of the placed cells; the FIFO grid check found 1,936 strap crossings, each
inside its pin; global route had no overflow; and the last repairs trimmed the top's ``clk_core``
sinks from a spread of 0.745 to 0.267 ns in 65 groups and put the partitions within 0.088 and 0.070 ns
of the top's registers (``FLW-0973``). Sign-off of that trial failed two items of its own:

- setup -0.154 ns at the slow corner, from ``u_rx_fifo_control/tag_low[10]`` to ``residence[30]``;
- clock slew 239 ps (at most 150) at ``u_rx_fifo_control/tag_low[9]/CLK``, 4 of 2,017 pins.

One trim buffer drove the early sinks of a leaf net that lie on both sides of the receive FIFO macro,
280 um apart. The trim now gives a leaf net's early sinks one buffer only within the tree's cluster
diameter (60 um) of the first sink of their group. Its other failures (DRC on the SRAM pins inside the
partitions, LVS and levels) came from the trial's folder, in which the partitions had no sign-off of
their own to black-box them.

The record
==========

A clean checkout of commit 94dcd24 with an empty build folder ran ``make -j4 signoff
SIGNOFF_FLAGS=--record`` from 10:58 to 12:37 UTC (1 h 39 min). The three levels gave SIGNOFF PASS
and runs/signoff.csv was written from them:

.. code-block:: text

   forwarding: SIGNOFF PASS forwarding: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   timekeeping: SIGNOFF PASS timekeeping: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   helsingor: SIGNOFF PASS helsingor: 30 passed; not applicable: frozen, rebuilt, faults, record

.. table:: Recorded figures

   ===========  ==========  =========  ===========  =========  ===================
   Level        Setup (ns)  Hold (ns)  Cell area    Power      Release 1.0 setup
   ===========  ==========  =========  ===========  =========  ===================
   forwarding   +0.240      +0.051     163,699 um2  10.87 mW   +0.309
   timekeeping  +0.250      +0.043     587,690 um2  18.13 mW   +0.275
   helsingor    +0.277      +0.100     269,140 um2  71.81 mW   +0.224
   ===========  ==========  =========  ===========  =========  ===================

Timekeeping's trim gave 558 sink groups a buffer (the groups now split by the cluster diameter) and
its last repairs legalized 580 new cells, the farthest 106.9 um from its spot. Every project check
passed inside the run but ``check-skew`` (5 of 6 sessions passed); ``check-pdn-log`` passed on every
level's logs, ``check-spares`` on every level, and ``check-flat-timing`` in all six sessions.
``check-skew`` at the slow corner in ``func``, rising-edge registers, memory clock pins and spare flops:

.. code-block:: text

   top          sinks  1166 (spare flops  32)  spread  0.382  mean  3.049  offset +0.000  missed
   forwarding   sinks  1301 (spare flops   9)  spread  0.394  mean  3.143  offset +0.094  missed, offset met
   timekeeping  sinks  4656 (spare flops  37)  spread  0.242  mean  3.097  offset +0.048  met, offset met

At the fast corner every figure is met (top 0.149, forwarding 0.247, timekeeping 0.111 ns; offsets
+0.054 and +0.031 ns). Release 1.0 read 0.697, 0.573 and 0.349 ns, with offsets of +0.651 and
+0.707 ns. Flat timing by direction (``check-flat-timing``, own extraction), worst slack in ns:

.. code-block:: text

   max forwarding>forwarding  0.587   max top>forwarding    3.431   min top>forwarding    0.173
   max forwarding>top         4.077   max top>timekeeping   3.038   min top>timekeeping   0.176
   max timekeeping>top        1.183   max top>top           0.389   min forwarding>top    0.275
   max timekeeping>timekeeping 0.497                                min timekeeping>top   0.154
                                                                    min top>top           0.058

Not run in spares-2: ``make clock-report`` and ``scripts/flat_directions.py`` on the recorded
layouts, the release run with ``--release`` and ``make handoff``.
