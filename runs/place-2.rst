.. ============================================================================
.. place-2.rst: placement after the timekeeping and constraint fixes
.. ============================================================================

=================================
Run place-2: Trial Netlist Placed
=================================

This run placed all three levels after the fixes that run place-1 called for, with ``CANDIDATES`` at 4.
It is ``make place-helsingor`` on four cores at commit e319882, which rebuilds the partitions, their
views and the top.

Changes since place-1
=====================

.. table:: Changes and their reasons

   ===========================================  ==========================================================
   Change                                       Reason
   ===========================================  ==========================================================
   timekeeping: 40-bit accumulator loop, wide   the 96-bit add and 64-bit adds in stamping, PPS and servo
   adds split or in 8-bit blocks, speed script  missed by up to 2.745 ns
   CANDIDATES 4                                 nearest the 32,000-cell estimate (specification,
                                                section 12)
   partitions: scan_en and test_mode timed by   the flow timed the scan enable's fanout of 5,000 pins at
   a 40 ns shift clock in the flow SDC          133 MHz (-1.277 ns), though it switches only at 40 ns
   top: flops of the glitch-free memory clock   a negative-edge flop there took rx_data as scan input in
   muxes left out of the chains                 half an rx_clk period (-4.103 ns)
   top: ABC speed script                        the area script chained the hunt's seven per-beat CRC
                                                updates (-0.626 ns on rx_clk)
   ===========================================  ==========================================================

The worst path of the top's ``rx_clk`` before the last change ran through six ``crc16_beat`` instances in
series::

    u_link_rx/g_window[0].window_beat[14]/Q -> g_window[0..5].u_crc -> u_link_rx/window_crc[8]/D
    data arrival 9.969 ns, required 9.343 ns, slack -0.626 ns

Results
=======

The placed slack at the slow corner with ideal clocks is listed below, with the logic cells of each level.

.. table:: Placed slack and size

   ===========  ===========  ==============  ===========  ======  ==========  ===========
   Level        Clock        Setup WNS (ns)  TNS (ns)     Hold    Cells       Utilization
   ===========  ===========  ==============  ===========  ======  ==========  ===========
   forwarding   clk_core     +1.182          0            -0.189  4,220       66%
   timekeeping  clk_core     +0.386          0            -0.118  20,846      63%
   helsingor    clk_core     +1.135          0            -0.229  8,032       69%
   helsingor    rx_clk       +0.110          0            -0.233
   helsingor    tx_clk       +2.155          0            -0.084
   helsingor    spi_sclk     +0.308          0            +0.173
   helsingor    tx_clk_out   -1.849          -22.293      +2.259
   ===========  ===========  ==============  ===========  ======  ==========  ===========

The chip holds 33,098 logic cells, 3.4% above the 32,000 of the estimate at the smallest accepted
``CANDIDATES``. Utilization is of each level's placeable area; the top's includes the partitions'
outlines.

The ``tx_clk_out`` figure is not a result yet. With ideal clocks the forwarded clock reaches its pin at
time zero, while the data pays the output pad's 3.6 ns into 5 pF::

    u_link_tx/tx_valid/Q 1.029 -> place3149/X 1.444 -> u_pad_tx_valid/pad 5.049 (required 3.200)

The forwarded clock passes the input pad, the clock mux and an output pad of the same type and load, so
after the clock tree the pads cancel and the check is expected to pass by about 1 ns. It is judged after
the clock tree, with one corner loaded.

Not checked
===========

Hold is repaired only after the clock tree. The partitions' views were taken from placement, so the
top sees their clock pins unbuffered.
