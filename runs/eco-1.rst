.. ============================================================================
.. eco-1.rst: repairs on the routed partitions
.. ============================================================================

===============================================
Run eco-1: Repairs on the Routed Partitions
===============================================

The misses of run route-1 were repaired by ``make eco-LEVEL`` (``flow/common/eco.tcl``) on each
partition's routed database, in the ``eco`` variant, with eight threads. The stage reads the sign-off
command's own parasitics of the base layout, so that its slack starts where sign-off's does, repairs,
and routes every signal wire again. Each round below was followed by a whole sign-off run on the
result. Timekeeping's rounds ran at commits a93b303, ba094c4 and 0c7db5c, forwarding's at ba094c4.

.. table:: Rounds of the ECO stage

   ======================  ====================================================  ===========================
   Round                   Seen at sign-off                                      Fix for the next round
   ======================  ====================================================  ===========================
   timekeeping 1           7,874 Min_Area markers on Metal2 (and 23,075 M2.d     write the database before
                           in DRC): the record extraction had dropped the        the record extraction
                           router's patches before the database was written
   timekeeping 2           19 hold buffers with an undriven input and 19 port    the port keeps its net;
                           nets with two drivers; one SRAM output at 69 fF       40% capacitance margin
                           against 64
   forwarding 1            176 shorts on Metal5 between clock nets and VDD       none: the flow's layout
                           straps after 64 router iterations, from 128 gcells    of forwarding stands
                           of Metal4 overflow left by the new global route
   ======================  ====================================================  ===========================

Timekeeping's second round passed every check but structure and electrical, with setup +0.078 ns
and hold +0.032 ns (runs/signoff.csv). Its slack was the sign-off run's from the start of each round
(-0.031 and -0.008 ns, against -0.023 and -0.011 ns in run route-1); the flow's own extraction reads
about 0.13 ns more setup slack.

Forwarding's incremental route, which keeps the wires of unchanged nets, stopped on non-orthogonal
wires (DRT-1010) in both partitions, and the full reroute did not converge on forwarding. Its flow
layout is handed on, and its misses stay open in the sign-off configuration's pending list: setup
-0.064 ns and hold -0.036 ns, SRAM pins over their slew and load limits, one gated clock buffer with
16 loads and one clock pin at 193 ps at the typical corner.
