# Helsingor-BTD

Helsingor-BTD is a SpaceFibre broadcast and time-distribution companion chip for a satellite payload
router, in IHP SG13G2. It takes every broadcast message of the router on an ingress link, drops the copy
that arrives over the redundant network, logs what it forwards with its arrival time, corrects and
restamps time messages, and returns the stream on an egress link. It measures the router's links with
probes, selects a grandmaster, disciplines a 96-bit local time and drives a PPS output. It is built in
three levels: the top `helsingor` with the pad ring, and the partitions `forwarding` and `timekeeping`,
with seven SRAMs, at 133 MHz.

![Chip layout](runs/pictures/helsingor_chip.png)

The picture is rendered from the finished chip GDS of run antenna-1, layouts of commit fc0f0d0 (`make picture-chip`): the
pad ring with its bond pads and seal ring, forwarding north and timekeeping south, the two FIFO memories
stacked near the east end of the band between them, and the top's cells and grid.

**Status: release 1.0 (commit 8d18f5d) is the signed-off release. The layouts of run faults-1 (commit
64fa319) give SIGNOFF PASS at every level, but their GDS breaks two rules of the kit that the sign-off
command does not show (see Known issues). The head mends the TopMetal2 space and cuts the antenna
ratios from 668 to 244, which is still above the limit; at the head timekeeping gives SIGNOFF PASS,
forwarding SIGNOFF OPEN (one setup path 0.089 ns short, signoff/pending) and the top SIGNOFF OPEN, open only through forwarding's verdict
(run antenna-1).** One `make -j4 signoff SIGNOFF_FLAGS=--release` from a clean checkout
of commit 8d18f5d gave SIGNOFF PASS at `forwarding`, `timekeeping` and `helsingor` (die area goal
included) and passed every project check, in 1 h 13 min, and `make handoff` in that checkout built
every hand-off view (runs/release-1.0.rst). To build release 1.0 again, check out commit 8d18f5d into
an empty folder, link `build/` to an empty folder, and run `make -j4 signoff SIGNOFF_FLAGS=--release`
and then `make handoff` there.

Since release 1.0 the head adds spare cell clusters at every level, FIFO macro straps placed from the
macros' own pin ends, and a clock balance that trims the `clk_core` sinks on the routed layout and
aligns the partitions to the top (runs spares-1 and spares-2). It also mends four faults of the RTL,
each with a test that fails on the RTL before it (runs/faults-1.rst):

- An overrun is counted in `RX_DISCARDS` but returns no credit, so a router that holds one credit more
  than the RX FIFO has places loses at most one message (interface specification, section 4.3).
- The holdover age has a 17th bit, so `HOLDOVER_TIMEOUT` 0xFFFF raises holdover at the 65,536th tick.
- A PPS target that carries past 2^64 ns waits for the count's wrap, which gives a pulse, instead of
  being reached at once in the last second below 2^64 ns.
- The memory clock switches pass the select to their link side only once it is seen running or held
  in its port reset, so their two clock enables are never on together after `rst_n`.

The head also places antenna diodes beside every gate that a partition input drives and beside every
SRAM input, at each level, moves them after each repair to the gates that the repair left on the net,
and stands the core ring's lines 5.0 um apart (runs/antenna-1.rst; specification, sections 10 and
15.5). Two project checks read the chip's GDS for these rules:
`check-antenna-gds` and `check-topmetal-space`.

The layouts of run faults-1 were built again from an empty build folder with the four mends, not changed by an ECO of
the released layouts, so no ECO script or metal-change patch belongs to them. `make -j4 signoff
SIGNOFF_FLAGS=--record` at commit 64fa319 gave SIGNOFF PASS at all three levels and recorded
runs/signoff.csv then: forwarding setup +0.240 ns and hold +0.051 ns, timekeeping +0.166 and +0.045 ns,
helsingor +0.665 and +0.100 ns. Every project check passed there but `check-skew`, whose balance
targets forwarding (0.394 ns) and the top (0.365 ns) miss at the slow corner. The open items are
listed in signoff/pending.

**RTL freeze.** The RTL is frozen at the commit that carries this line, and the four mends of run
faults-1 are its only changes since. The outline at freeze, from
the cell area of run top-2 at 53% utilization and a core 1.5 times as tall as wide, is derived in the
specification, section 9.4:

| Item | Width (um) | Height (um) | Area |
|---|---|---|---|
| Core | 1,414.7 | 2,122.1 | 3.00 mm2 |
| Die | 2,154.7 | 2,862.1 | 6.17 mm2 |

## Known issues

Rules of the kit that the sign-off command does not show. They were found on the chip's GDS of commit
a3080b1, whose layouts equal run faults-1's, and read again on the chip's GDS of the head's build
(commit fc0f0d0, run antenna-1) with the project's checks `check-antenna-gds` and `check-topmetal-space`.

| Name | Found | Figure at faults-1 | State at the head |
|---|---|---|---|
| `helsingor:antenna` | on the chip's GDS, a driver or diode counting only from the metal that joins it | 3 gates above 200: behind forwarding's `in_arrival[2]` and `in_arrival[5]` (nets `stream_rx_arrival[2]`, `[5]`) 668 and 535 on Metal2, RX FIFO `u_rx_fifo_ram/u_macro/A_ADDR[7]` 241 on Metal3 | **still open**: 2 gates (each two poly fingers) above 200, both hold buffers behind forwarding's inputs, on Metal2: `hold4545` behind `in_arrival[16]` at 244, whose port diode stands 60 um away in the full corner behind the pins, and `hold4594` behind `in_arrival[60]` at 212, with its diode 9 um away. 244 is above the 220 that may stand. No via ratio above 20. The FIFO SRAM inputs are clear. |
| `helsingor:drc:rule/TM2.bR` | on the same GDS | 2 markers, the core ring's 10 um TopMetal2 lines 3.0 um apart along the south and north sides, against 5.0 um; release 1.0 has the same ring | mended: the ring's lines stand 5.0 um apart, and `check-topmetal-space` finds no space under 5.0 um beside a line wider than 5.0 um over more than 50 um (268 TopMetal2 shapes, 203 of them wide) |

## Targets and results

The head's layouts (run antenna-1) were built with `make -j4 -k signoff SIGNOFF_FLAGS=--record` on one
build folder over the commits of the run, the last stage changes at commit fc0f0d0, and signed off
level by level with `make signoff-LEVEL SIGNOFF_FLAGS=--record` (commit be3a7ae closes the NWell gaps
between the top's SRAM diodes on the chip GDS). Sign-off figures, the command's own:

| Level | Sign-off | Setup (slow) | Hold (all corners) | Cell area (um2) |
|---|---|---|---|---|
| forwarding | SIGNOFF OPEN: 27 items passed; one path misses setup (signoff/pending) | -0.089 ns | +0.044 ns | 168,222 |
| timekeeping | SIGNOFF PASS, 28 items | +0.153 ns | +0.050 ns | 596,341 |
| helsingor | SIGNOFF OPEN: 29 items passed, DRC and LVS of the finished chip among them; open only `levels`, for forwarding's verdict | +0.706 ns | +0.100 ns | 277,380 |

The project's layout checks besides `check-antenna-gds` and `check-topmetal-space` were not run on the
head's layouts. The figures below come from run faults-1 (runs/faults-1.rst), whose `make -j4 signoff
SIGNOFF_FLAGS=--record` at commit 64fa319 recorded runs/signoff.csv then (it now holds the head's figures), and release 1.0's
from its release runs (runs/release-1.0.rst). runs/ holds the records and the commit of each. Timing is
the sign-off command's, on its own parasitics, at the slow corner (1.08 V, 125 C) for setup and at every
corner for hold, with 5% derates and the specification's uncertainties.

| Target | Specification | Run faults-1 (commit 64fa319) | Release 1.0 (commit 8d18f5d) |
|---|---|---|---|
| Sign-off, every level | SIGNOFF PASS | SIGNOFF PASS at forwarding, timekeeping and helsingor, recorded with `--record`, and again with the record judged (29, 29 and 31 items, `make signoff-levels` at f0adb1f); no `--release` run | SIGNOFF PASS with `--release` |
| clk_core, forwarding | 7.518 ns (133 MHz) | +0.240 ns setup, +0.051 ns hold (signoff/pending) | +0.309 ns, +0.052 ns |
| clk_core, timekeeping | 7.518 ns | +0.166 ns setup, +0.045 ns hold (signoff/pending) | +0.275 ns, +0.022 ns |
| Top, all clocks and modes | 7.518, 10, 10, 40 ns; shift 40 ns | +0.665 ns setup (slow), +0.100 ns hold; every check passes | +0.224 ns, +0.074 ns |
| Flat timing, all levels linked | no negative slack in any mode at slow and fast | passes in every mode: setup +0.264 ns, hold +0.021 ns (`check-flat-timing`, own extraction) | +0.366 ns, +0.020 ns |
| Die area | at most 6,170,000 um2 | 6,165,645 um2 (2,154.7 x 2,861.5 um) | the same |
| Logic cells, all levels | about 32,000 (estimate) | 33,739, 1,739 (5.4%) above the estimate at CANDIDATES = 4, the smallest accepted (the units against their plan in the specification, section 1, from run size-2 at 33,412) | 33,412 |
| Core utilization at RTL freeze, 1.5 aspect | 53% | 54.7% flat on the routed layouts (`check-utilization`) | 53.4% |
| Dedup rate | at most 8 core cycles per message | 8.000 | 8.000 |
| Memory test, all seven memories | at most 20,000 cycles | 5,153 in the testbench, 5,152 to 5,172 over 600 random resets (`check-clock-switch`); a stuck bit planted in each macro in turn fails exactly that macro, started at reset and from SPI (`check-mbist-faults`) | 5,143 |
| Coverage, lines and branches | 90% on each level | 100% lines and 100% branches on each level | the same |
| Mutants caught (bar 26 of 30, 14 of 20) | each level | forwarding 28 and 19, timekeeping 27 and 16, helsingor 28 and 17 | 28 and 19, 27 and 16, 27 and 17 |
| Static IR drop | 3% per rail (2.0 top, 1.0 each partition) | VDD 0.387% top + 0.219% forwarding = 0.606%; VSS 0.334% + 0.135% = 0.469% (`check-ir-sum`); each level within its share | VDD 0.542%, VSS 0.455% |
| DC current density | DC EM limits met | worst grid segment 34.3% of its DC limit (top VDD, Metal1); worst supply pad 17.398 mA against 1,040 mA (`check-em`) | 34.5%, 16.176 mA |
| Spare cells | clusters at every level, about 2% of the cell area, every cell within 200 um of one | forwarding 9 clusters, 1.41% of its cell area; timekeeping 37, 1.61%; the top 32, 2.98% (signoff/pending); every cell within 200 um (`check-spares`) | none |
| Macro supply pins on the grid | no grid generator warning at any level | none at any level (`check-pdn-log`) | 64 PDN-0110 at the FIFO macros |
| clk_core balance | spread of each level's sinks at most 0.300 ns; each partition's mean within 0.150 ns of the top's; slow and fast | slow: spread top 0.365, forwarding 0.394, timekeeping 0.247 ns, means 3.001, 3.046 and 3.051 ns from the pad (+0.045 and +0.050 ns); fast: 0.199, 0.247, 0.103 ns, +0.020 and 0.000 ns (`check-skew`; the slow spreads of the top and forwarding miss, signoff/pending) | slow: 0.697, 0.573, 0.349 ns, +0.651 and +0.707 ns |
| Antenna ratio on the chip's GDS, a driver or diode counting only from the metal that joins it | at most 200 (technology LEF) | 3 gates above: 668, 535 (Metal2), 241 (Metal3); Known issues (the head: 244 and 212 on Metal2) | not measured |
| TopMetal2 space beside a line wider than 5 um over more than 50 um (kit, TM2.bR) | 5.0 um | 3.0 um between the core ring's lines (2 markers); Known issues (the head: 5.0 um, none) | the same ring |
| Signals on Metal1 to Metal5 | met | met on every level; the top's ports sit on their pad cells' Metal5 pins (routing check passes) | the same |
| DRC, LVS | clean | clean on every level, the finished chip included | the same |
| Seal ring and fill | present | seal ring inside the die; every density within its range | the same |
| Scan | 8 chains within 10% | 986 and 987 flops per chain, 7,892 scan flops, traced through all three netlists and shifted in 1,371 cycles (`check-scan`) | 984 to 986, 7,875 |
| Pins and bonding table | interface specification | pad sides and slots, bonding table and pin list agree with the layout (`check-pins`) | the same |

Misses and open items, each with its figure, are listed in signoff/pending. Checks written by the
project are listed in the specification, section 15.7.

## Test command

    make ci

`.ci/run` installs what the checks need and calls it. It runs, side by side where they are independent:
`signoff run --only lock,design,bench,coverage,mutants` on each level, the flow through placement of
`forwarding` with its checks (unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), placement and timing views of `timekeeping`, synthesis of the top,
`signoff run --early` on every level, the
floorplan check on the placed partition, the floorplan and CI checks on bad inputs that they must
reject (tests/cases/), the project's checks that need no layout (the four-state reset simulation of the
RTL, the memory test fault bench, the unit benches of timekeeping and of the memory clock switches
with their bad inputs, and the bad inputs of the current-density, IR-sum, utilization, reset, antenna and TopMetal2 space checks), and the reference
model's self-test. The last line reads `N passed, N failed`; a whole run from a fresh clone with an empty HOME took 9 minutes 54 seconds at commit fc0f0d0 (13 passed, 0 failed) on a machine that built the layouts beside it, and 5 minutes 45 seconds at commit 3cb1d7b on a machine of its own.

    make -j4 signoff

builds every level from a clean checkout to GDS (partitions, their views, the top, the finished chip),
runs the sign-off command on each level and the project's own checks. Each partition's sign-off starts
when its layout is done, beside the top's flow; the top's sign-off waits for both, and the checks that
read only layouts start with the finished chip, one at a time (commit 56fa056). `SIGNOFF_FLAGS=--release` passes the release bars to
every sign-off run. A failing level or check does not stop the others; the target fails at the end.

Other targets: `make handoff` (hand-off views from the layouts and runs of `make signoff`), `make report-exceptions`, `make report-bundles`, `make report-tables RUN=NAME` (the exception, timing and bundle tables of the documents), `make synth-LEVEL`, `make place-LEVEL`, `make final-LEVEL`, `make eco-LEVEL`, `make views-LEVEL`,
`make chip-gds`, `make signoff-LEVEL`, `make check-NAME`, `make cts-estimate-LEVEL`
(a trial clock tree, one corner at a time), `make picture-LEVEL`, `make model` (Murphi models, outside
CI).

## Required tools

- `signoff` (the installed sign-off command; only its SIGNOFF PASS counts as signed off)
- OpenROAD flow scripts with OpenROAD and Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit
- rumur (Debian package) for `make model`
- Python 3 (standard library only)

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog: common wrappers, top, forwarding, timekeeping |
| tb/ | self-checking top-level testbench |
| constraints/ | SDC per level and mode |
| flow/ | ORFS configuration and Tcl flow library per level |
| signoff/ | sign-off configurations, locked limits, pending items |
| designs/ | design descriptions for sign-off (generated by scripts/write_designs.py) |
| model/ | Murphi models and the Python reference model |
| doc/ | specification, interface specification, integration notes, review table |
| runs/ | run table, run records and layout pictures |
| checks/ | the project's own sign-off checks, each with a make fragment |
| tests/cases/ | test inputs written by the project |
