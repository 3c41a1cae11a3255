.. ============================================================================
.. antenna-1.rst: antenna diodes at the levels' edges and SRAMs, core ring space
.. ============================================================================

=================================================================
Run antenna-1: Antenna Diodes at Edges and SRAMs, Core Ring Space
=================================================================

The chip's GDS of commit a3080b1 broke two of the kit's rules that the sign-off command does not show.
Read with a driver or diode protecting a gate only from the metal layer that joins it, three gates
stood above the antenna limit of 200: behind forwarding's inputs ``in_arrival[2]`` and
``in_arrival[5]`` (nets ``stream_rx_arrival[2]`` and ``[5]``) at 668 and 535 on Metal2, and the RX
FIFO's ``A_ADDR[7]`` at 241 on Metal3. And the core ring's 10 um TopMetal2 lines stood 3.0 um apart,
under the 5.0 um that the kit recommends beside a line wider than 5.0 um over a run of more than 50 um
(TM2.bR), once along the south side and once along the north side. The layouts were changed as below
and built again from an empty build folder on 2026-12-26.

Changes
=======

- Each level places an antenna diode beside each gate that an input port drives, and beside each
  SRAM input that no tie cell drives; at the top, beside each partition input and each top gate that a
  partition drives, as before, and beside each FIFO SRAM input. Data nets get their diodes after
  global placement, where the placement's legalization keeps them beside their gates; clock nets get
  theirs before global route, once the trees stand.
- An SRAM's diodes stand locked in the first two rows of its halo that keep 4 um from the pin edge,
  each on the free site nearest its pin within 6 um, and the halo's blockage is cut around them. The
  floorplan check accepts such a halo and lets locked diodes stand in it.
- The core ring's lines on both layers stand 5.0 um apart.
- Forwarding's first global route may end with overflow, as the top's may, and each legalization of
  its global route stage holds every cell that the repairs left unchanged.
- Two project checks read the chip's GDS: ``check-antenna-gds`` (a stricter copy of the kit's antenna
  deck, written at run time) and ``check-topmetal-space`` (the kit's TM2.bR). Each rejects a bad layout
  written by tests/cases/kit_rules/make_bad_gds.py.

Attempts on forwarding
======================

Forwarding is the level that the diodes made hard to route. Each attempt below was stopped, or failed,
and the next change answered it:

.. table:: Forwarding's builds

   =======  ======================================  =================================================
   Commit   Diodes and flow                         Outcome
   =======  ======================================  =================================================
   24cdf56  SRAM diodes just outside the halos,     first global route 143 gcells of overflow
            port diodes beside their gates          (GRT-0116); 78 with the SRAM diodes taken out
   34167db  the same, overflow allowed              legalization after the repairs failed (DPL-0036)
   3af6130  the same, wider search on failure       overflow 10,925 after the repairs; detailed
                                                    route at 11,113 violations after four rounds
   433ea18  SRAM diodes locked in the halos         overflow 0 at first, 5,974 after the repairs
   35bee36  the same, global route's repairs        base route clean; the last repairs rerouted 1,927
            skipped                                 nets and stalled near 120 violations
   3c307df  port diodes before global route         legalization after the repairs moved cells by
                                                    96,149 um; stopped
   8a283fe  port diodes after placement, unchanged  overflow 9 after the repairs, base route clean with
            cells held in global route's            its antenna repairs; base layout 66 NW.b1 at the 
            legalizations                           diodes 2.18 um from a macro
   69c587e  SRAM diodes 4 um from the macro edge    overflow 1,125 after the repairs; detailed route
                                                    stalled at 135 violations
   e62685c  diodes follow their gates after each    overflow 11 after the repairs, detailed route
            repair                                  clean; the antenna repair after it stopped the
                                                    stage (DPL-0036)
   b5dfe46  the antenna repair's diodes legalized   60 nets still over the router's antenna rule after
            with a wider search                     five repair rounds, and open (below)
   7827bcb  free strips behind the pins, antenna    base route clean, no antenna violation; the ECO
            jumpers on the global routes            stopped after a fanout split (DRT-0206)
   90d805a  the ECO routes the nets of the cells    ECO clean; sign-off: setup -0.322 ns on one path,
            that a split's legalization moved       slew 0.596 ns at three SRAM inputs
   777c066  the ECO's second round repairs setup    slew mended; setup -0.326 ns on the same path
            and SRAM input slew
   34ed822  the second round buffers the slowest    setup -0.089 ns on the same path: SIGNOFF OPEN
            drivers on paths under 0.15 ns          with the path in signoff/pending
   =======  ======================================  =================================================

Timekeeping built clean in each attempt: at commit 3af6130 it gave SIGNOFF PASS (setup +0.187 ns,
hold +0.053 ns), and ``check-antenna-gds`` passed on its GDS alone, with no gate above either limit.

Project checks on bad inputs
============================

``make check-antenna-gds-bad-input check-topmetal-space-bad-input`` at commit adefd7a: the gate on
200 um of Metal2 read 618 on Metal2 and was rejected, and the two 10 um TopMetal2 lines 3.0 um apart
over 100 um gave one marker and were rejected. Two 10 um lines 5.0 um apart, two 4 um lines 3.0 um
apart and a 10 um line beside a 4 um line over 40 um passed ``check-topmetal-space``. The kit's own
TM2.bR, a separation of TopMetal2 from its own wide part, found nothing on the bad layout with KLayout
0.30.8, which is why the project measures the rule itself.

In CI from a fresh clone at commit 5454a13, ``check-antenna-gds-bad-input`` failed: KLayout reads a
relative report path from the input's folder, wrote no report, and the check failed on that rather than
on the planted gate. The check gives KLayout absolute paths since commit 2fdf909, where a whole CI run
from a fresh clone with an empty HOME passed, 13 of 13 steps, in 12 minutes 3 seconds beside the
layout build.

Build of commit 69c587e
=======================

``make -j4 -k signoff SIGNOFF_FLAGS=--record`` at commit 69c587e, from an empty build folder, started
at 03:33 UTC. When this record was written (04:50 UTC):

- Timekeeping was through its last repairs and gave SIGNOFF PASS, 28 items (setup +0.073 ns, hold
  +0.056 ns, cell area 596,340 um2). Its setup slack is 0.093 ns below run faults-1's +0.166 ns and
  0.202 ns below release 1.0's; the path was not yet read. ``check-antenna-gds`` on its GDS alone found
  2 gates above 200, both at 201 on Metal4 and both inputs of the flop ``u_registers.irq``, with no
  via ratio above 20.
- Forwarding's first global route had no overflow; after the repairs the whole global route ended
  with 1,125 gcells of overflow (against 9 at commit 8a283fe), and its detailed route stood at 135
  violations after 16 rounds (95 Metal4 shorts), running on one thread. The top had not started.
- A global route of forwarding's database after the repairs, in a session of its own without timing
  (4 threads, 30 congestion rounds), ended with 1,151 gcells of overflow (Metal2 333, Metal3 240,
  Metal4 508, Metal5 70), so the overflow comes with the placement after the repairs and not with the
  order of the flow's routes. 519 of its 769 congested gcells have no capacity and carry one net; most
  of the overflow lies west of and over the dedup window macros (x 0 to 600 um, y 0 to 200 um).

Builds of 2026-12-26
====================

Each build below is ``make -j4 -k signoff SIGNOFF_FLAGS=--record`` on the same build folder, which
reruns a stage only where its inputs' content changed.

Commit e62685c. On forwarding's global-routed database of commit 69c587e, 103 of 131 port diodes stood
more than 20 um from every gate of their port, since the hold buffers of the tree's repair had taken
the ports' loads, and 100 SRAM diodes hung on nets that no longer reached an SRAM input; on
timekeeping's final layout 120 port diodes and 3 SRAM diodes. Their wires from the ports' corner to
the old gates were what crowded the western column. After each repair the diodes now follow their
gates (specification, section 15.5). Forwarding's first global route had no overflow, the route after
the repairs 11 congested gcells, and its detailed route came out clean in 5 min 25 s. The antenna
repair after it then stopped the stage: one diode found no site (DPL-0036), with 60 nets over the
router's antenna rule.

Commit 86c8c7d keeps a diode that legalization set far from its gate in place on the routed layout,
since in forwarding's global route stage 174 port diodes were placed again at each legalization and
89 of 131 still stood more than 20 um from their gates afterwards.

Commit b5dfe46 legalized the antenna repair's diodes with a wider search where the default one failed.
Five repair rounds then left the same 60 nets over the rule, each with five to ten of the repair's
diodes, placed up to 195 um from their gates and joined through upper metal. That legalization had
left every cell free, which moved routed cells off their wires: the ECO's sign-off extraction found
60 nets with no or partial parasitics and stopped. Timekeeping gave SIGNOFF PASS, 28 items: setup
+0.153 ns, hold +0.050 ns.

The cause was room. West of x = 100 um and south of y = 150 um, behind forwarding's pins, cells took
81% of the sites after placement and 95% after the tree, whose buffers took 700 sites and the hold
buffers 693. A diode put beside a gate at (30.7, 18.9) um was legalized 181 um away, one at
(33.6, 7.56) um 196 um away. Two trial placements in a build folder of their own did not relieve the
corner: with the global placer's overflow target at 0.05, and with one site of padding a side, its
50 um bins still held 94 to 117% of their sites after the tree. With soft blockages in upright strips
of 3 um in every 20 um during global placement, the corner held 70% after placement and 88% after the
tree, and clk_core met setup by 0.38 ns there. On the global routes of commit b5dfe46, antenna jumpers
took the router's count from 67 nets to 21; further rounds left 21.

Commit 7827bcb keeps strips of 4 um in every 20 um free during forwarding's global placement, puts
jumpers on its global routes, and legalizes the repair's diodes with every other cell held. The
jumpers took the count from 44 nets to 7, the detailed route came out clean, and the repair after it
mended the last 2: no net broke the rule. Timekeeping gave SIGNOFF PASS again with the same figures.
Forwarding's ECO then stopped in the route after a fanout split (DRT-0206): the split's two new cells
found no site with every kept cell held, the neighbours that the second try freed were moved, and
their nets kept wires that no longer reached their pins. Commit 90d805a routes those nets again.

At commit 90d805a forwarding's ECO routed clean, and sign-off failed on two items: setup -0.322 ns on
one path, from ``u_dedup.read_nominal[53]`` to ``u_dedup.update_own_recent``, and a slew of 0.596 ns
against 0.595 at three message log BIST inputs. On that path an o21ai_1 drove 96 fF at a slew of
1.46 ns, another o21ai_1 70 fF at 1.07 ns and an xor2_1 72 fF at 0.94 ns, its gates standing from
x = 94 to 708 um. Commit 777c066 repairs setup below 0.15 ns and buffers SRAM inputs over 0.50 ns in
forwarding's second round, on the sign-off extraction. That mended the slew; the repair read +0.107 ns
on the path, and sign-off -0.326 ns. Commit 34ed822 first gives each gate on a path under 0.15 ns whose
output slew is over 0.75 ns a buf_8 beside it: the three gates above, and no other. Sign-off then read
-0.089 ns on the path, since the buffers were legalized 190 to 280 um from their drivers. With every
other cell held, even a buf_2 put at the o21ai_1's spot went 226 um away: the band between the dedup
window macros has no free site there. The nearest spare cluster stands beside the drivers, but its
inputs must stay tied (``check-spares``). The path is listed in signoff/pending, and forwarding gives
SIGNOFF OPEN (27 items passed, ``make signoff-forwarding SIGNOFF_FLAGS=--record`` at commit b813dc1 on
the layout of commit 34ed822).

The top's global route stage of commit 34ed822 stopped at its first legalization after the repairs
(ODB-0372): the diode step tried to remove a partition diode on a partition pin's short net, which is
held against repair. Commit fc0f0d0 lets it, at the top's global route stage and in the ECO.

Build of the head
=================

``make -j4 -k signoff SIGNOFF_FLAGS=--record`` at commit fc0f0d0 reran the partitions' ECO stages, whose
results matched the build of commit 34ed822 (forwarding again SIGNOFF OPEN with setup -0.089 ns), and
built the top. The top's global route stage placed 498 partition diodes; its detailed route came out
clean, with one antenna violation that the repair after it mended. Its sign-off then failed only on
DRC: 6 NW.b markers (same-net NWell space 0.48 um against 0.62 um), each between two FIFO SRAM diodes
two sites apart in a halo row, where no filler joins their wells. Every other item passed, setup
+0.706 ns and hold +0.100 ns among them. Commit 1fbcb36 closed such gaps on the chip's GDS after
finishing (``make chip-nwell``) by sizing the merged diode wells out and back; that left off-grid NWell
(52 markers), 18 NW.b and 6 NBL.a markers at the same diodes. Commit be3a7ae takes each diode's well as
a box and closes each gap under 0.62 um between neighbours of one row with one box of the row's well
height: 15 gaps among 914 diodes.

On the chip's GDS of commit fc0f0d0:

- ``check-topmetal-space`` passed: 268 TopMetal2 shapes, 203 of them wider than 5.0 um, and no space
  under 5.0 um beside one over more than 50 um.
- ``check-antenna-gds`` failed, in 15 minutes on 4 threads: 4 gate fingers above 200, all on Metal2 and
  all inside forwarding, the two fingers each of two hold buffers behind its inputs. ``hold4545``, behind
  ``in_arrival[16]``, reads 244; its port diode stands 60 um from it, at (29.3, 79.4) um in forwarding, in
  the full corner behind the pins. ``hold4594``, behind ``in_arrival[60]``, reads 212, with its diode
  9 um away. No via ratio is above 20, and no FIFO SRAM input is above 200. On forwarding's GDS alone
  (commit 777c066) the same check found no gate above either limit.

While the top was being built, an edit to the finishing script, under flow/helsingor, changed every
stage stamp of the top, and its floorplan, placement and tree stages ran again before they were
stopped. Their logs matched the earlier run line for line (the same placement figures and hold
buffers), so the edit was moved out of flow/helsingor and those stamps were written again for the
unchanged inputs; the later stamps of the top then matched.

The levels were then signed off one at a time with ``make signoff-LEVEL SIGNOFF_FLAGS=--record``,
which recorded runs/signoff.csv:

.. table:: Sign-off of the head's layouts

   ===========  ========  =====================================================  =========  =========
   Level        Commit    Verdict                                                Setup      Hold
   ===========  ========  =====================================================  =========  =========
   forwarding   1fbcb36   SIGNOFF OPEN, 27 items passed, slack open (pending)    -0.089     +0.044
   timekeeping  1fbcb36   SIGNOFF PASS, 28 items                                 +0.153     +0.050
   helsingor    be3a7ae   SIGNOFF OPEN, 29 items passed, levels open             +0.706     +0.100
   ===========  ========  =====================================================  =========  =========

The top's DRC and LVS of the finished chip pass; its ``levels`` item is open only because forwarding's
verdict is.

Not run
=======

- The project's other layout checks (``make own-checks-layout`` and ``own-checks-runs``: skew, scan,
  IR sum, current density, spares, pins, flat timing and the rest) were not run on the head's layouts.
- ``check-antenna-gds`` on the chip's GDS of commit 1fbcb36 gave the same 4 gate fingers; it was not run
  on the GDS of commit be3a7ae, which differs from it only in NWell.
- No ``--release`` run and no ``make handoff`` were made.
