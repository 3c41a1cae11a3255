.. ============================================================================
.. place-3.rst: placement with a virtual shift clock before the tree
.. ============================================================================

==================================================
Run place-3: Placement with a Virtual Shift Clock
==================================================

The tree builder refused the shift clock that the flow SDCs added on the ``clk_core`` port
(CTS-0114, run cts-1), so until the tree is built the shift clock is now virtual, and it joins the port
only once ``clock_tree_built`` is set. This run is ``make cts-helsingor`` through placement, at commit
e6e35ba, which placed all three levels again with that change. Nothing else changed since place-2.

.. table:: Placed slack at the slow corner with ideal clocks

   ===========  ===========  ==============  ======  ===========
   Level        Clock        Setup WNS (ns)  Hold    Area (um2)
   ===========  ===========  ==============  ======  ===========
   forwarding   clk_core     +1.145          -0.186  499,249
   timekeeping  clk_core     +0.098          -0.120  543,865
   helsingor    clk_core     +0.973          -0.229  2,066,924
   helsingor    rx_clk       +0.175          -0.235
   helsingor    tx_clk       +2.199          -0.082
   helsingor    spi_sclk     +0.445          +0.173
   helsingor    tx_clk_out   -1.846          +2.258
   ===========  ===========  ==============  ======  ===========

Timekeeping lost 0.288 ns against place-2. Its worst path now runs from the ``rst_n`` port, with half
the period as input delay, into the enables of the clock gates that stay open during reset (+0.098 ns);
the worst path between flops has +0.205 ns (the accumulator's addend into its step register)::

    0.098  rst_n -> u_link_delay.g_link[*].u_asymmetry.u_clock_gate.u_cell/GATE
    0.205  u_servo.u_time_accumulator.u_addend.data_out -> u_servo.u_time_accumulator.u_step_low.data_out

The cell counts are those of place-2 (33,098 in all). The ``tx_clk_out`` figure is the ideal clocks'; run cts-1 gives +0.173 ns on a trial tree.
