.. ============================================================================
.. route-1.rst: first routed partitions and their sign-off runs
.. ============================================================================

============================================
Run route-1: First Routed Partitions
============================================

Both partitions went from their trees through global and detailed routing to GDS with ``make
final-forwarding`` and ``make final-timekeeping`` at commit c7abb3a, eight routing threads each, and
the sign-off command then ran on each whole (``make signoff-LEVEL``, configuration variant ``base``).
Detailed routing took 309 s for forwarding and 887 s for timekeeping and ended with no violation on
either. Nothing of this run is kept: the fixes below replaced it.

Results
=======

The sign-off runs failed on the checks below. Placement, grid, antenna, routing, crossings,
parasitics, corners, clocks (timekeeping), constraints, exceptions, power, drop, LVS and DRC
(forwarding) passed.

.. table:: Failures of the first routed partitions

   ============  ===========  =================================================================
   Level         Check        Seen
   ============  ===========  =================================================================
   timekeeping   slack        setup -0.023 ns (slow, accumulator step), hold -0.011 ns (fast, scan_in)
   forwarding    slack        hold -0.046 ns (slow) at a window SRAM's data input
   both          electrical   SRAM pins over their Liberty limits (A_BIST_EN slew 1.48 ns, A_DOUT
                              load up to 93 fF against 64), a gated clock's first buffer with 16 loads
   forwarding    clocks       one register clock pin at 210 ps slew at the typical corner (150)
   both          equiv, rtl   scan flops and chains compared as function (no [[inserted]] entry)
   both          structure    test_mode and unused register-bus bits not declared unread
   both          gatesim      the ID read of the first frame seven bits late; assertion at time 0
   ============  ===========  =================================================================

Causes and fixes
================

The flow repairs slew and capacitance on estimated wires, and the routed wires to the SRAMs' pins
are longer. The sign-off command's own parasitics reproduce its slack in OpenROAD exactly (forwarding
hold -0.046 ns in both), so the fixes became a scripted stage on the routed database,
``flow/common/eco.tcl``, which reads those parasitics, clones clock buffers with more than eight
loads or slow sinks, repairs slew and capacitance with margin, repairs setup and hold, and routes
every wire again. An incremental route of only the changed nets stopped on non-orthogonal guide
wires (DRT-1010), so the ECO routes from a new global route.

Gate-level simulation starts from random contents. With ``rst_n`` low from time zero the simulator
never applies the asynchronous clears of the SPI flops, whose clock is idle in reset, so the first
frame's bit counter started at 57. The bench now gives ``rst_n`` and ``spi_cs_n`` a falling edge at
power-up, which the interface specification allows, and the dedup and message-buffer assertions
hold from the first reset rather than on power-up contents.
