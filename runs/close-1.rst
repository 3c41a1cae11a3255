.. ============================================================================
.. close-1.rst: closure runs of the partitions and the top
.. ============================================================================

==============================================
Run close-1: Closure of the Partitions and Top
==============================================

Every level was built again from its synthesis on a new machine, from commit 267cbab on, with the
changes that run top-2 called for: slew and load repair with margins after placement and global
route, a buffer at every SRAM output, partition output buffers and clock trunks at the top, a register
stage of the core reset per unit, scan chains stitched after timekeeping at the top, the ports on
Metal5 and the fill kept on the 5 nm grid. Each level's partial runs below used the sign-off command
with ``--only`` in an output folder of their own; the final verdicts are in runs/signoff.csv.

Wire capacitance
================

Forwarding's first layout missed the SRAM pin limits although it was repaired with margins. One
chain-end net read 0.135 pF in the flow and 0.360 pF at sign-off:

.. code-block:: text

   Net port_inner_scan_out_6_        (flow, placement estimate)
    Wire capacitance: 0.1348
   Net port_inner_scan_out_6_        (sign-off SPEF, slow corner)
    Wire capacitance: 0.3604-0.3604

The net is 763 um from end to end and was routed over 1,686 um (516 um of Metal4, 1,169 um of
Metal5) around the dedup macros. A fit of sign-off's typical SPEF over all 8,387 routed nets gives
0.132, 0.173, 0.170 and 0.201 fF/um on Metal2 to Metal5 against the platform's 0.169, 0.183, 0.166
and 0.086, and sign-off scales every capacitance by 1.12 at the slow corner and 0.88 at the fast one
(``*C_UNIT 1.12 PF``). The flow now uses the fitted figures with those scales
(``flow/common/layer_parasitics.tcl``).

Partitions
==========

.. table:: Partition layouts (sign-off command, worst over modes and corners)

   =====  ===========  ================================  ==========  =========  ===========================
   Try    Level        Settings                          Setup (ns)  Hold (ns)  Other misses
   =====  ===========  ================================  ==========  =========  ===========================
   A      forwarding   platform RC                       -0.191      -0.067     2 SRAM slews, 368 fF
   A      timekeeping  platform RC                       -0.205      +0.023     none
   B      timekeeping  fitted RC                         +0.275      +0.022     none (every check passes)
   B      forwarding   fitted RC, Metal3 0.50            GRT-0232               stopped after 28 minutes
   C      forwarding   Metal3 0.35                       GRT-0232
   D      forwarding   Metal3 0.20, no repair after GRT  -0.402      -0.127     40 slews up to 1.172 ns
   E      forwarding   Metal3 0.20, repair after GRT     GRT-0232               stopped after 4 minutes
   F      forwarding   Metal3 0.00, Metal2 0.50, repair  -0.553      -0.030     14 slews up to 0.717 ns
   =====  ===========  ================================  ==========  =========  ===========================

Timekeeping's layout B passes every check of the sign-off command and hands on. Its only miss in
layout A, rst_n into the clock gate of ``u_registers.u_announce_drops`` at -0.205 ns, went once the
repairs saw the fitted capacitance.

Forwarding's global route ends without overflow, but the incremental route after each repair stops
on a few gcells one track short at the west entrance of the band between the dedup window macros
(x 208 to 252 um, y 108 to 244 um), where every net of both macros' facing pin edges leaves:

.. code-block:: text

   violation type: Horizontal congestion
   	comment: capacity:22 usage:23 overflow:1
   	bbox = (223.2000, 158.4000) - (230.4000, 165.6000) on Layer -
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The repair stage on the routed database (``make eco-forwarding``) started from sign-off's slack of
layout D (-0.402 and -0.127 ns), inserted 38 buffers, split 11 clock nets and marked 3,145 nets for a
new route, and its incremental global route then ran for over 20 minutes and was stopped. Layout D
hands on. Its setup miss is the dedup compare loop (``compare_plane`` into ``update_own_*``), which
grew from -0.191 to -0.553 ns as the band filled, so the cause lies in the placement of that loop
across the band, and the next attempt there is a floorplan one.

Top
===

A trial top on placed partition views showed two faults before routing. A buffer at all 498
partition pins overflowed global route below forwarding, whose 252 pins share 230 um of its bottom
edge (579 gcells after 5 iterations, 96 after 25), so only partition outputs keep a buffer. A delay
cell on a partition clock pin itself added 5.8 ns, so the delay cells now go ahead of the trunk's
last buffer. The trial global route also showed ``rx_data`` into ``u_forwarding/scan_in`` held to the
7.518 ns crossing bound (-0.305 ns), which the mode files now bound by the 10 ns ingress window.

In the top run, the trunks balanced the partitions' registers within 0.09 ns of the top's at the slow
corner with the flow's parasitics:

.. code-block:: text

   [INFO FLW-0924] Clock balance: top registers at 3.025 ns, latest partition registers at 3.818 ns
   [INFO FLW-0924] Clock balance: top registers at 3.846 ns, latest partition registers at 3.794 ns
   [INFO FLW-0924] Clock balance: u_forwarding registers 0.052 ns ahead of the top's
   [INFO FLW-0924] Clock balance: u_timekeeping registers 0.093 ns ahead of the top's

The first global route of the top left one gcell of overflow (GRT-0116), which the detailed router
now takes, and each incremental route is replaced by a whole one.

After the repairs of global route, the flow's own parasitics still read two misses at the top that
the tree stage did not have (clk_core +0.12 ns setup and +0.051 ns hold there):

.. code-block:: text

   final |  4 |  61 | 27 | 0 | 15 | +0.0% | -2.697 | -7.9 | -30.4 | 23 | u_link_rx/write_pointer\[4\]$_DFFE_PN0P_/D
   final |  1 |  72 |  0 | +0.7% | -1.912 | -9.507 | u_rx_fifo_control/stream_arrival[1]$_DFF_PN0_/SCD
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A trial global route of the same tree read +1.493 ns on the write pointer path, with a NOR3 driving
111 fF at 2.15 ns of slew, so the setup figure follows the global route's wire lengths in the west
strip. The hold miss is on the scan input of the top's first flop after timekeeping's scan output.
Neither was diagnosed further in this run. The repair of setup and hold at global route took
1,915 s, and the whole global route that follows it, in place of the incremental one, was still
iterating on congestion after 27 minutes when the run was stopped, so the top has no detailed route
from this run.

Sign-off
========

.. table:: Sign-off verdicts at commit ad528a0 (``--record``)

   ===========  =======  ======================================================================
   Level        Verdict  Open or failed checks
   ===========  =======  ======================================================================
   timekeeping  PASS     none
   forwarding   OPEN     slack (-0.402 ns setup, -0.127 ns hold), electrical (40 slews)
   helsingor    none     not run on this commit's layout
   ===========  =======  ======================================================================

Not done in this run: the top's detailed route, chip finishing and sign-off on the changes above,
so the port pins on Metal5, the fill on the 5 nm grid, the reset stages, the chain order and the
clock trunks are not yet judged by the sign-off command on the chip; ``check-em`` and
``check-flat-timing`` on the chip; the exception and bundle reports on the top.
