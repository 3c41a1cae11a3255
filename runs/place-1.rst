.. ============================================================================
.. place-1.rst: first synthesis and placement of all three levels
.. ============================================================================

==================================
Run place-1: First Trial Placement
==================================

All three levels were synthesized from the full RTL (``CANDIDATES`` = 8) and placed at 133 MHz with
scan flops, clock gates, 5% derates and the uncertainties of the specification, at the slow corner with
ideal clocks. The flow was ``make place-forwarding place-timekeeping place-helsingor`` on four cores at
commit b54ef4e.

Results
=======

The logic cells at first synthesis and the placed slack are listed below.

.. table:: First synthesis and placement

   ===========  ===========  ============  ==============  ============  ===========
   Level        Logic cells  Utilization   Setup WNS (ns)  TNS (ns)      Place (s)
   ===========  ===========  ============  ==============  ============  ===========
   forwarding   4,220        67.4%         +0.458          0             20
   timekeeping  22,314       65.3%         -2.745          -373.4        102
   helsingor    8,877        25.2%         +0.566          0             39
   ===========  ===========  ============  ==============  ============  ===========

The total of 35,411 logic cells lies 11% above the planned 32,000. At the top, ``rx_clk`` had +0.156 ns,
``tx_clk`` +1.911 ns and ``spi_sclk`` +0.442 ns. ``tx_clk_out`` read -1.858 ns, because with ideal clocks
the forwarded clock leaves the chip without the pad delays that the data pays. That figure is judged
again after the clock tree, with one corner loaded.

Diagnosis
=========

Timekeeping misses by 2.745 ns. The worst path is the 96-bit time accumulator, about 60 gates from the
increment register to bit 63 of the nanoseconds. The next are 64-bit adds in stamping (-2.127 and
-1.920 ns), the PPS target (-1.769 ns) and the servo's partial sums (-1.747 ns)::

    -2.745  u_servo.u_time_accumulator.addend_low -> u_servo.u_time_accumulator.time_ns
    -2.127  u_stamping.g_payload[*].u_chunk.data_out -> u_stamping.u_second.data_out
    -1.920  u_stamping.u_arrival.data_out -> u_stamping.g_slot[*].u_slot.data_out[63]
    -1.769  u_servo.u_pps_generator.state -> u_servo.u_pps_generator.u_target

ABC's area script turned the wide adders into long carry chains. The speed script gave -1.388 ns on the
same RTL, hierarchical synthesis -2.957 ns and repair after placement -2.470 ns, so no flow setting
closes it.

Fix
===

The wide adds are split over two cycles where the message spacing allows, and the accumulator adds only
the low 40 bits in its one-cycle loop, with the upper 56 bits advanced by a registered carry. Run
place-2 records the result.

Not checked
===========

Hold was not repaired (no clock tree). The west and east strips are reserved by sizing only, because a
placement fence stopped the placer (GPL-0302), so link_rx cells sit up to 200 um from their pads.
