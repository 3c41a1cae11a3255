.. ============================================================================
.. top-1.rst: trial top on the first partition views
.. ============================================================================

======================================
Run top-1: Trial Top to Detailed Route
======================================

The top was taken through its tree, global and detailed routing with ``make final-helsingor`` at
commit d61ccd5, on the partition views of run route-1, to find the top's own problems before the
partitions were final. Its tree stage completed for the first time (807 hold buffers, against the
DPL-0036 stop of run cts-1), detailed routing ended with no violation, and the flow's final report
then crashed. An ECO round on it, with the sign-off command's parasitics, was stopped after its
repairs. Nothing of this run is kept.

Findings
========

.. table:: Worst setup paths of the routed trial top, slow corner, sign-off parasitics

   ==========  ==========================================================  ===========
   Clock       Path                                                        Slack (ns)
   ==========  ==========================================================  ===========
   clk_core    u_rx_fifo_control cycle_count[0] to residence[27]           -2.372
   rx_clk      u_link_rx window beat to window_crc                         +0.643
   tx_clk      u_link_tx read_pointer                                      +2.123
   spi_sclk    rx_data[0] to u_spi_slave miso_shift (shift clock mux)      +1.314
   ==========  ==========================================================  ===========

The residence subtraction was clocked through a clock gate whose output arrived 0.77 ns after the
free clock of ``cycle_count``. Hold repair of the subtraction's low bits put two delay cells (1.45 ns)
on ``cycle_count[0]``, ahead of the whole carry chain, and a third one 280 um away at the far end::

    u_rx_fifo_control/cycle_count[0]/Q   2.669
    u_rx_fifo_control/hold5443/X         3.373   (sg13g2_dlygate4sd3_1)
    u_rx_fifo_control/hold4730/X         4.118   (sg13g2_dlygate4sd3_1)
    u_rx_fifo_control/_3329_/Y          10.912   (0.312 pF)
    hold5366/X                          12.555
    required                            10.503   slack -2.372

The sample registers now take an enable on the free clock (commit d6aaf74). The rx_clk figure is the
window CRC as a sum of per-beat terms (commit d61ccd5); on placement it had been +0.175 ns as a chain.

The ECO round's setup repair then ended at -0.960 ns on a scan input behind hold buffers for the shift
clock, which the flow SDC timed at 133 MHz because it leaves ``scan_en`` free. The flow SDC now times
scan inputs by the shift clock only (commit e30e53e); the mode files that sign-off reads are unchanged.

The flow's final report crashed in the power engine during its drop analysis (signal 11 in
``sta::Power::findActivity``). The top's configuration leaves the drop to sign-off.

Partition clock pins
====================

The tree builder balanced each partition's clock pin with the top's registers, so that the
partitions' registers ran their own insertion delay later. The top's post-tree step now drives each
partition pin from the highest tree net that allows for that delay (commit dfc3eeb). On a second
trial tree both pins hang on the clock pad's output net, at 2.004 ns (forwarding) and 1.808 ns
(timekeeping) at the slow corner, against a mean of about 2.3 ns at the top's registers. The
partitions' own insertion is 1.40 and 1.50 ns, so their registers still run late; a trunk of its own
to each partition would be needed to take the rest.
