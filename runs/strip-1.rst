.. ============================================================================
.. strip-1.rst: attempts to hold the link units in the edge strips
.. ============================================================================

=======================================
Run strip-1: Link Units in Their Strips
=======================================

The plan puts link_rx in a strip of about 100 um along the west pads and link_tx along the east pads,
so that the capture flops sit behind their pads. In run place-3 the strips are reserved by sizing only,
and the median link_rx cell sits 290 um from the west core edge. This run tried to hold the units in
their strips on the top of commit e6e35ba. It failed and nothing of it was kept.

Cause
=====

The global placer subtracts the fixed area of the whole core from a fence's area, not the fixed area
inside the fence. On ``3_2_place_iop.odb`` with an 80 um west strip it printed::

    Region area:            169005.312 um^2
    Fixed instances area:  2162648.678 um^2
    Movable instances area:  35303.764 um^2
    Utilization:                -1.771 %      -> GPL-0302, then GPL-0305

An inclusive region behaves the same, and a region holding only the flops has the same sign. A fence
would have to contain every macro to be accepted.

Attempts
========

The working variant fenced the middle band instead, holding every cell but the link units, so that the
strips were the only free rows for them. The detailed placer then treated the inclusive fence as closed
(DPL-0036), so the fence had to be removed after global placement, and about 1,000 timing buffers that
belong to no fence landed in the strips until a script moved them back and placed again.

.. table:: Link cell x positions (core from 370 to 1,780 um) and setup slack in ns

   ===============================  =====================  =======================  ========  ======  ======
   Variant                          link_rx min/med/max    link_tx min/med/max      clk_core  rx_clk  tx_clk
   ===============================  =====================  =======================  ========  ======  ======
   place-3, no region               374 / 651 / 1,460      1,283 / 1,581 / 1,763    +0.973    +0.175  +2.199
   middle fence, one placement      371 / 407 / 464        1,693 / 1,743 / 1,779    -0.403    -0.011  +2.412
   second placement                 373 / 411 / 1,758      409 / 1,741 / 1,779      +0.246    +0.100  +1.429
   second placement, strays moved   371 / 411 / 477        1,668 / 1,743 / 1,779    +0.183    -0.121  +2.029
   ===============================  =====================  =======================  ========  ======  ======

With the strips held, the worst ``rx_clk`` path is the hunt's CRC over seven beats, whose nets carry
about 0.02 pF in the narrow strip against 0.009 pF in the middle band, and its slack moves by about
0.2 ns from run to run. ``u_rx_fifo_control`` also moves away from the RX FIFO and costs ``clk_core``
most of its margin.

Decision
========

The placement of run place-3 stays. Holding each port in its own strip needs either a placer that
accepts a fence beside macros or a third placement region, and the CRC needs margin in its RTL or its
synthesis before the strip can hold ``rx_clk``. Both are open items of the sign-off configuration.
