.. ============================================================================
.. spares-1.rst: spare cells, FIFO straps and clock trim, first builds
.. ============================================================================

======================================================
Run spares-1: Spare Cells, FIFO Straps and Clock Trim
======================================================

These are the first builds toward release 1.1, on 2026-12-24 from commit 30244a2 onwards, in one
build folder with the flow changed between runs. They put spare clusters into both partitions, moved
the top's FIFO straps off the pin ends, and tried five ways of bringing the partitions' ``clk_core``
sinks within 0.30 ns. Timekeeping was routed and passed every sign-off item but the record.
Forwarding's last repairs did not finish routing, and the top was not rebuilt, so the top's grid,
spares and clock balance are shown only by trial sessions on the release 1.0 placement. Release 1.0's
figures in the tables were taken again on its own layouts (a clean checkout of commit 8d18f5d) with
this commit's ``check-flat-timing`` and ``check-skew``.

Spare clusters
==============

Each cluster holds 20 cells (255.8 um2) in two rows, with one high and three low tie cells of its
own. The clusters lie on a regular pattern whose pitch gives about 2% of the cell area, at most
250 um, and a cluster is added wherever a free row is more than 180 um from every cluster. On the
placed partitions the spares took the shares below (``FLW-0962``). ``check-spares`` passed on
timekeeping's final layout: 37 clusters, 740 spare cells, 9,466 um2 or 1.62% of its final cell area,
no cell farther than 102.3 um from a cluster, 13 tree buffers ahead of each spare flop. It also passed
on forwarding's routed layout of the first build, before the last repairs.

.. table:: Spares on the placed levels

   ===========  ========  ===========  =====================  ====================
   Level        Clusters  Spare area   Share of placed cells  Farthest free row
   ===========  ========  ===========  =====================  ====================
   forwarding   9         2,302 um2    1.78%                  177.0 um
   timekeeping  37        9,466 um2    1.92%                  103.6 um
   helsingor    32        8,187 um2    3.88% (trial)          177.5 um
   ===========  ========  ===========  =====================  ====================

The top needs more than 2% because its cells lie in narrow strips and a pocket, and every stretch of
row must have a cluster within reach. Two faults came out of the first builds:

- Global connection skips dont_touch cells, so the clusters' supplies are joined when they are placed.
- In forwarding's last repairs two new cells at SRAM pins found no site within the default search
  and were placed up to 295 um away. 26 antenna violations followed on their long nets, the first
  repair stopped on a held pin buffer net (``ODB-0373``) and, once that net was freed, the diodes left
  the router congested guides (``DRT-0352``). The clusters now keep 55 um from a macro's signal pins,
  old cells near a new one are free to move, and the partitions were built again. Forwarding's last
  repairs still moved one cell 291 um, rerouted 851 nets against about 530 in release 1.0, and the
  route stood at 112 violations after 23 rounds when this record was written, with global route
  overflow near its I/O pins (x 165 to 290 um, y 72 to 216 um). The cause is not found.

FIFO straps
===========

The FIFO macros' ``VDDARRAY!`` pins start 53.41 um above the macro's edge and the short ``VDD!``
pins end at 47.045 um. With an offset of 3.0 um, the Metal5 VDD strap at 51.4 to 53.6 um covered
0.19 um of each ``VDDARRAY!`` pin end and got no via (64 ``PDN-0110``). The offset now comes from the
pins by query, 2.51 um, at which every strap lies inside each same-net pin it touches or clears it by
0.3 um. The grid stage's check passed with 1,936 strap crossings on the release 1.0 floorplan, and
failed on the old offset with 64 straps on a pin end, the same count as the warnings.

Clock trim
==========

The trim gives the sinks that lie more than a window ahead of the level's latest sink a buffer, behind
a delay cell where they need more, until they lie in the upper half of the window. The attempts and
their outcome are listed below.

.. table:: Clock trim attempts

   ===========  ==========================================  ==============  ==========================
   Level        Attempt                                     Sink groups     Outcome
   ===========  ==========================================  ==============  ==========================
   timekeeping  delay cells alone, routed layout, 0.27 ns   401             clock slew 368 ps (at most
                                                                            150), one hold miss
   timekeeping  buffer and delay cell, routed layout, 0.27  420             every check but the record
                                                                            passed
   timekeeping  after the tree, 0.20 ns, estimated wires    1,395           left, too many cells
   forwarding   routed layout, 0.27 ns                      241             ECO route 181 violations
                                                                            after 13 rounds, stopped
   forwarding   after the tree, 0.20 ns, estimated wires    127             first route 473 violations
                                                                            after 9 rounds, stopped
   ===========  ==========================================  ==============  ==========================

Placement estimates predict the routed arrivals poorly (forwarding, tree to global route: mean shift
0.193 ns, standard deviation 0.074 ns, correlation 0.80), so a trim after the tree cannot be tight.
Forwarding is left untrimmed until its late leaves are fixed at their cause: a level-4 tree buffer
split by fanout keeps a dummy load 700 um away, and two log leaves arrive 0.35 ns after the mean.

Timekeeping's second attempt passed every sign-off item but the record, twice: once on the first
build and again on the second, built with the flow of commit 6f6858c, with the clusters kept from the
SRAM pins. The spares and the trim move
the recorded area, power and wire length by more than 2%, which a new record takes. The second build
ended with:

.. code-block:: text

   setup_slack_ns=0.25501 hold_slack_ns=0.042551 cell_area_um2=5.8605e+05 power_mw=18.084
   fail cell_area_um2: 5.8605e+05, recorded as 5.694e+05 (within 1.14e+04)
   fail power_mw: 18.084, recorded as 17.429 (within 0.349)
   fail wire_length_um: 1.5405e+06, recorded as 1.5084e+06 (within 3.02e+04)
   SIGNOFF FAIL timekeeping (not signed off): 28 passed; failed: record

Its setup slack is 0.020 ns below release 1.0's +0.275 ns, taken by the trim buffers on the launching
registers' clocks, and its hold slack rose from +0.022 to +0.043 ns. Equivalence, RTL comparison,
LVS, structure, antenna, DRC, clocks and power passed with the spares and the 420 trim buffers in. The
trim brought the spread from 0.416 to 0.270 ns at the partition's pin on the sign-off parasitics, and
its view's insertion delay rose from 1.45 to 1.50 ns. ``make clock-report``:

.. code-block:: text

   level        clock cells clock delays hold buffers  clock mW  total mW
   timekeeping         2009            0          221    10.421    18.084

Top clock balance
=================

On the routed release 1.0 layout at the slow corner, the top's registers spread over 0.697 ns with the
FIFO macros' clock pins, and the partitions' means lie 0.651 and 0.707 ns after the top's. The flow had
balanced them after the tree with the top's mean taken with ``test_mode`` free, which counted the link
domains' registers behind the shift trunks and put the mean 0.9 ns late. A trial of the new balance on
the release 1.0 placement (``FLW-0924`` and ``FLW-0929``) brought the FIFO pins from 0.65 ns ahead of
the top's registers to 0.07 ns, with a buffer and three delay cells each, and the partitions within
0.16 ns of the top on estimated wires. The last repairs of the top then measure both again on the
routed layout. This was not run on the top in spares-1.

Figures before the change
=========================

The balance of release 1.0, taken with this commit's ``check-skew``, is listed below. Rising-edge
sinks only; the two falling-edge select flops of the FIFO clock muxes sit at 3.054 ns (slow) and
1.381 ns (fast).

.. table:: clk_core balance of release 1.0

   ===========  =================  ==================  =================  ==================
   Level        Spread, slow (ns)  Offset, slow (ns)   Spread, fast (ns)  Offset, fast (ns)
   ===========  =================  ==================  =================  ==================
   helsingor    0.697              0                   0.367              0
   forwarding   0.573              +0.651              0.371              +0.301
   timekeeping  0.349              +0.707              0.149              +0.305
   ===========  =================  ==================  =================  ==================

Flat timing by direction on release 1.0, worst slack in ns (``scripts/flat_directions.py``):

.. code-block:: text

   mode   corner           check      t>f      f>t      t>k      k>t      f>k      k>f      t>t      f>f      k>k
   func   slow_1p08V_125C  setup    3.707    3.565    3.407    1.364    3.688    4.865    0.366    0.592    0.453
   func   slow_1p08V_125C  hold     0.465    1.393    0.473    1.305    0.943    1.376    0.161    0.192    0.141
   func   fast_1p32V_m40C  setup    5.798    5.734    5.631    5.933    5.726    6.226    2.244    4.538    4.415
   func   fast_1p32V_m40C  hold     0.163    0.526    0.117    0.496    0.319    0.548    0.077    0.040    0.026

Clock cells, hold buffers and clock power of release 1.0 (``make clock-report``):

.. code-block:: text

   level        clock cells clock delays hold buffers  clock mW  total mW
   forwarding           448            0          617     5.346    10.643
   timekeeping         1582            0          250     9.979    17.429
   helsingor            629            5          527    19.889    41.259

Not run
=======

The top level with the new flow, its sign-off and the project's checks that read every level
(``check-flat-timing``, ``check-skew``, ``check-scan``, ``check-utilization``, ``check-em``,
``check-ir-sum``), the record with ``--record`` and the release run were not reached in spares-1.
