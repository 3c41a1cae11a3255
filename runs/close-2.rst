.. ============================================================================
.. close-2.rst: forwarding signed off, the top rebuilt and judged
.. ============================================================================

=========================================================
Run close-2: Forwarding Signed Off, the Top Floorplan Fixed
=========================================================

Run close-2 started from run close-1's layouts at commit 7e17d15. Forwarding was built again from
synthesis with one RTL change and repairs after global route, and ends in an ECO on its routed
database. The top was rebuilt from its floorplan with the FIFO macros moved, its own shift-clock
taps and the SDC corrections below, then repaired by ECO. Timekeeping's layout is run close-1's. Each
partial sign-off run used its own output folder; the recorded verdicts are in runs/signoff.csv.

Forwarding
==========

The worst path of layout D in run close-1 started at ``compare_plane``, a ``sg13g2_sdfrbpq_1``
driving 170 fF at 1.07 ns of slew into a chain of four ``sg13g2_buf_1``, which alone took 3.0 ns:

.. code-block:: text

   8  170.0173  1.0728  1.0588  2.9005 ^ u_dedup.compare_plane$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   8   36.8605  0.2467  0.5601  3.4606 ^ place3906/X (sg13g2_buf_1)
   7   89.5380  0.5692  0.5788  4.0394 ^ place3905/X (sg13g2_buf_1)
                                -0.4017   slack (VIOLATED)

Two causes were fixed. Forwarding skipped the repairs after global route because the incremental
global route after them had stopped on overflow (GRT-0232); each incremental round is now a whole
global route (``flow/common/whole_route.tcl``), and antenna repair moves to after detailed routing,
since its own incremental route stopped the same way after 16 minutes. And the plane bit selected
both 64-bit words ahead of the head subtractors; ``dedup`` now forms both planes' distances and
classes side by side and the plane bit selects the results (commit ea5ba07, the bench passes
12 of 12, mutants 28 of 30 and 19 of 20 as before).

The ECO on the routed database (``make eco-forwarding``) starts from sign-off's parasitics. Its
first form moved every cell 4.6 um on average around 100 hold buffers, split nine clock nets and
routed 2,808 nets again; unchanged cells are now locked around the legalizer, the clock tree is
left alone, repair uses no ``sg13g2_buf_1``, and an SRAM input that repair leaves over 0.50 ns gets
a ``sg13g2_buf_4`` at its pin.

.. table:: Forwarding layouts (sign-off command, worst over modes and corners)

   =======  ===========================================  ==========  =========  ==========================
   Layout   Settings                                     Setup (ns)  Hold (ns)  Other misses
   =======  ===========================================  ==========  =========  ==========================
   D        run close-1, no repair after global route    -0.402      -0.127     40 slews up to 1.172 ns
   H        whole routes, repair after GRT, new dedup    -0.114      -0.077     9 slews up to 0.655 ns
   eco 1    H and ECO                                    +0.3        +0.05      1 slew, 0.779 ns
   eco 2    no buf_1 in the ECO                          pass        pass       1 slew, 0.615 ns (A_WEN)
   eco 3    buffer at SRAM inputs over 0.50 ns           +0.309      +0.052     none: SIGNOFF PASS
   =======  ===========================================  ==========  =========  ==========================

Layout eco 3 passes every check of the sign-off command (commit 79bb561) and hands on.

Top
===

At global route, run close-1's top read -1.08 ns where placement had read +0.26 ns, and the global
route used 1.70 m of wire. The nets on the worst paths were routed at 0.15 to 0.29 pF against 0.07
to 0.13 pF placed. A unit-coloured picture of the placement showed why: the FIFO macros stood in the
middle of the band between the partitions, with logic above and below each, and a unit's nets
detoured round a macro's ends. Both FIFOs now stand against forwarding's bottom edge east of its
pins, pins down, with a 110 um channel between them and a 100 um channel to the core's east edge;
the first try, 20 um from the edge, overflowed over a thousand gcells there. Global route then ended
with no overflow and 1.14 m of wire, and the repairs after it took 64 s instead of 1,915 s.

While shifting, the link domains' registers were clocked 2.4 ns after the core's, because the test
clock muxes hung on a leaf of the top's tree behind its delay cells, and hold repair after the tree
faced 1,932 endpoints. Each mux now takes its own tap from the pad, delayed until its domain meets
the top's registers (rx -0.14, tx +0.05, SPI -0.10 ns at the slow corner); 411 endpoints remained.

The first sign-off run of the rebuilt top passed DRC (1,758 s), LVS, equiv, rtl, macros, routing,
clocks and IR drop, and missed these:

.. code-block:: text

   hold/shift/slow_1p08V_125C: -2.3592 ns, rx_data[3] to u_forwarding/scan_in[3]; 8 of 2534 endpoints
   slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_clk_core/p2c 1.222 ns (at most 1.2)
   crossings/func: clk_core to rx_clk: no bound on the paths to u_clock_reset/u_rx_port_reset/...SCD
   unlisted/func: 8 crossings with no [[crossing]] entry: rx_data[7] to u_forwarding.scan_in[7]

The flow set the shift clock's delays on ``rx_data`` ahead of the ingress delays, which replace every
earlier delay on a port, so the scan-in branch was never padded; resizing also does not buffer a
net that a pad drives (RSZ-0075). The SDC now sets them after the ingress delays, the bound on
``rx_data`` into forwarding's scan inputs in operation is two ingress periods (20 ns), and the ECO
puts delay cells at a hardened block's input until its hold is met. ``scan_pins_of`` counted the
link registers as clk_core's too, through the test and memory clock muxes, so the false path on
scan inputs within one clock also cut crossings; a register that two clocks reach is now left out.
The crossing entry for the old scan segment end was replaced by one for ``rx_data`` into
forwarding's scan inputs. The pad's output slew comes from the three shift-clock taps hung on the
pad's net and is not fixed in this run.

Own checks
==========

On the first top layout of this run: ``check-scan`` passes once its trace follows the top's segment
after timekeeping (983 to 986 flops per chain, traced and shifted); ``check-pins`` passes once each
port is taken on its pad cell's pin; ``check-xcheck`` (RTL and final netlist), ``check-skew`` (6 of 6)
and ``check-utilization`` (53.3% flat) pass. ``check-flat-timing`` fails on the same scan-in paths
(hold -2.298 ns in shift) and, because it reads the scan-in bound on a block pin that a flat netlist
does not have, on setup from ``rx_data`` into forwarding's scan flops (-2.196 ns).

Sign-off
========

The ECO on the top's routed database put 37 hold buffers and 10 delay cells at forwarding's scan
inputs and routed 122 nets again. The sign-off run of that layout (commit 891d26f) passes every slack
item in every mode and corner; the pending row of the old misses had to go. Its DRC had not finished
when this record was written, so the top's figures in runs/signoff.csv are still those of the first
run on the same floorplan (setup +0.060 ns, hold -2.359 ns).

.. table:: Sign-off verdicts of run close-2

   ===========  ============  ======================================================================
   Level        Verdict       Open or failed checks
   ===========  ============  ======================================================================
   forwarding   PASS          none (layout eco 3, commit 79bb561)
   timekeeping  PASS          none (run close-1's layout, run again at commit 891d26f)
   helsingor    not judged    electrical (clk_core pad output 1.222 ns against 1.2); lvs and levels
                              read timekeeping's folder while its own run was being redone
   ===========  ============  ======================================================================

The top's worst setup slack is +0.066 ns (func, slow) and its worst hold slack +0.048 ns (fast);
the DRC of the finished chip took 1,758 s in the first run of this record. Its verdict in this record is
therefore not a sign-off verdict: the run read timekeeping's sign-off folder while timekeeping was
being signed off again, after the dedup change had made its earlier run stale, and its pending rows
for the old slack misses were still in place.

Not done in this run: the shared tap buffer for the pad's output slew; ``check-em``,
``check-ir-sum`` and ``check-flat-timing`` on the ECO layout; the exception and bundle reports
(8b, 8d) and design review rows R4 and R9; the release.
