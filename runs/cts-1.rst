.. ============================================================================
.. cts-1.rst: trial clock tree of the top, one corner at a time
.. ============================================================================

================================
Run cts-1: Trial Tree of the Top
================================

Run place-2 left the egress bundle at -1.849 ns against ``tx_clk_out``, with ideal clocks. This run
builds a clock tree on the placed top in a session of its own, for each corner alone, with
``make cts-estimate-helsingor`` at commit e6e35ba. Nothing is repaired
and the database is not saved.

The flow's own clock-tree stage first stopped on the shift clock::

    [ERROR CTS-0114] Clock clk_shift overlaps a previous clock.

The flow SDCs now make the shift clock virtual until the tree is built, and add it on the clock port
only afterwards. A first estimate with both corners loaded gave -2.407 ns, because the forwarded clock
then took the fast corner's pad delay (1.389 ns) against the slow data pad (3.603 ns). With one corner
loaded the forwarded clock pays the same output pad as the data::

    data   u_link_tx/tx_valid/CLK 2.349 -> Q 3.409 -> u_pad_tx_valid/pad 7.426
    clock  tx_clk_in 10.218 -> u_pad_tx_clk_in/p2c 10.377 -> u_pad_tx_clk_out/pad 14.266
    required 7.600, slack +0.173

Results
=======

The worst slack of each clock on the trial tree is listed below. Hold is not repaired in this run.

.. table:: Trial tree, worst slack in ns

   ===========  ==============  =============  ==============  =============
   Clock        Setup, slow     Hold, slow     Setup, fast     Hold, fast
   ===========  ==============  =============  ==============  =============
   clk_core     +0.564          -0.195         +2.277          -0.262
   rx_clk       +0.161          -0.533         +2.864          -0.176
   tx_clk       +2.204          -0.033         +3.990          -0.171
   tx_clk_out   +0.173          +1.844         +1.857          +1.138
   spi_sclk     +2.041          -1.127         +2.197          -0.463
   clk_shift    +11.010         -2.614         +17.486         -1.351
   ===========  ==============  =============  ==============  =============

The egress bundle meets its 6.5 ns budget once the forwarded clock is propagated, with 0.173 ns to
spare at the slow corner, so the placement figure was the ideal clocks' and not the design's.

Not done
========

The flow's clock-tree stage (``make cts-helsingor``) then built the tree and inserted 730 hold buffers,
but detailed placement could not place one of them (DPL-0036, ``hold3879``). That stage belongs to the
first full pass and stays open.
