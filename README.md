# Helsingor-BTD

Helsingor-BTD is a SpaceFibre broadcast and time-distribution companion chip for a satellite payload
router, in IHP SG13G2. It takes every broadcast message of the router on an ingress link, drops the copy
that arrives over the redundant network, logs what it forwards with its arrival time, corrects and
restamps time messages, and returns the stream on an egress link. It measures the router's links with
probes, selects a grandmaster, disciplines a 96-bit local time and drives a PPS output. It is built in
three levels: the top `helsingor` with the pad ring, and the partitions `forwarding` and `timekeeping`,
with seven SRAMs, at 133 MHz.

![Chip layout](runs/pictures/helsingor_chip.png)

The picture is rendered from the finished chip GDS of the clean run at 239bd84 (`make picture-chip`), whose layout release 1.0 built again: the
pad ring with its bond pads and seal ring, forwarding north and timekeeping south, the two FIFO memories
stacked near the east end of the band between them, and the top's cells and grid.

**Status: release 1.0 (commit 8d18f5d) is the signed-off release. The head carries the flow and checks
for release 1.1, whose layouts are not yet built and signed off.** One
`make -j4 signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit 8d18f5d gave SIGNOFF PASS at
`forwarding`, `timekeeping` and `helsingor` (die area goal included) and passed every project check, in
1 h 13 min, and `make handoff` in that checkout built every hand-off view (runs/release-1.0.rst). To
build release 1.0 again, check out commit 8d18f5d into an empty folder, link `build/` to an empty
folder, and run `make -j4 signoff SIGNOFF_FLAGS=--release` and then `make handoff` there.

Since release 1.0 the head adds spare cell clusters at every level, FIFO macro straps placed from the
macros' own pin ends, and a clock balance that trims the `clk_core` sinks on the routed layout and
aligns the partitions to the top. A clean `make -j4 signoff SIGNOFF_FLAGS=--record` of commit 94dcd24
(run spares-2, runs/spares-2.rst) gave SIGNOFF PASS at all three levels and recorded runs/signoff.csv:
forwarding setup +0.240 ns and hold +0.051 ns, timekeeping +0.250 and +0.043 ns, helsingor +0.277 and
+0.100 ns. Every project check passed there but `check-skew`, whose balance targets forwarding (0.394
ns) and the top (0.382 ns) miss at the slow corner. The release run of 1.1 has not been made, so the
release 1.0 figures below still stand for the released layouts. The open items are listed in
signoff/pending.

**RTL freeze.** The RTL is frozen at the commit that carries this line. The outline at freeze, from
the cell area of run top-2 at 53% utilization and a core 1.5 times as tall as wide, is derived in the
specification, section 9.4:

| Item | Width (um) | Height (um) | Area |
|---|---|---|---|
| Core | 1,414.7 | 2,122.1 | 3.00 mm2 |
| Die | 2,154.7 | 2,862.1 | 6.17 mm2 |

## Targets and results

Each figure names the run that gave it; runs/ holds the records and the commit of each, and
runs/signoff.csv the sign-off command's recorded figures, recorded with `--record` on the layouts
that a clean `make signoff` built at commit e794ab6, which release 1.0 repeated (runs/release-1.0.rst). Timing is the sign-off command's, on its
own parasitics, at the slow corner (1.08 V, 125 C) for setup and at every corner for hold, with 5%
derates and the specification's uncertainties. Release 1.0 is commit 8d18f5d (runs/release-1.0.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off, every level | SIGNOFF PASS | SIGNOFF PASS with `--release` at forwarding, timekeeping and helsingor | release 1.0, 8d18f5d |
| clk_core, forwarding | 7.518 ns (133 MHz) | +0.309 ns setup, +0.052 ns hold | release 1.0, 8d18f5d |
| clk_core, timekeeping | 7.518 ns | +0.275 ns setup, +0.022 ns hold | release 1.0, 8d18f5d |
| Top, all clocks and modes | 7.518, 10, 10, 40 ns; shift 40 ns | +0.224 ns setup (slow), +0.074 ns hold (shift, fast); every check passes | release 1.0, 8d18f5d |
| Flat timing, all levels linked | no negative slack in any mode at slow and fast | passes in every mode: setup +0.366 ns, hold +0.020 ns (`check-flat-timing`, own extraction) | release 1.0, 8d18f5d |
| Die area | at most 6,170,000 um2 | 6,165,645 um2 (2,154.7 x 2,861.5 um) | release 1.0, 8d18f5d |
| Logic cells, all levels | about 32,000 (estimate) | 33,412, 1,412 (4.4%) above the estimate at CANDIDATES = 4, the smallest accepted (each unit's size beside its plan in the specification, section 1) | close-2 (RTL frozen since), the same in size-2 at 9108625 (`make unit-cells`) |
| Core utilization at RTL freeze, 1.5 aspect | 53% | 53.4% flat on the routed layouts (`check-utilization`) | release 1.0, 8d18f5d |
| Dedup rate | at most 8 core cycles per message | 8.000 | release 1.0, 8d18f5d |
| Memory test, all seven memories | at most 20,000 cycles | 5,143; a stuck bit planted in each macro in turn fails exactly that macro, started at reset and from SPI (`check-mbist-faults`) | release 1.0, 8d18f5d |
| Coverage, lines and branches | 90% on each level | 100% lines and 100% branches on each level | release 1.0, 8d18f5d |
| Mutants caught (bar 26 of 30, 14 of 20) | each level | forwarding 28 and 19, timekeeping 27 and 16, helsingor 27 and 17 | release 1.0, 8d18f5d |
| Static IR drop | 3% per rail (2.0 top, 1.0 each partition) | VDD 0.371% top + 0.171% forwarding = 0.542%; VSS 0.324% + 0.131% = 0.455% (`check-ir-sum`); each level within its share | release 1.0, 8d18f5d |
| DC current density | DC EM limits met | worst grid segment 34.5% of its DC limit (top VDD, Metal1); worst supply pad 16.176 mA against 1,040 mA (`check-em`) | release 1.0, 8d18f5d |
| Clock skew and insertion across levels | reported per level (`check-skew`) | clk_core at slow, func: top registers 2.181 to 3.054 ns from the pad, forwarding's mean 0.649 ns and timekeeping's 0.704 ns after the top's; skew 1.895 ns latest late less earliest early (`check-skew`, 6 of 6 sessions) | release 1.0, 8d18f5d |
| Spare cells (release 1.1) | clusters at every level, about 2% of the cell area, every cell within 200 um of one | forwarding 9 clusters, 1.78% of its placed cells; timekeeping 37, 1.92%; the top 32, 3.88% in a trial on the release 1.0 placement, not yet built (signoff/pending) | spares-1, head |
| Macro supply pins on the grid (release 1.1) | no grid generator warning at any level | release 1.0: 64 PDN-0110 at the FIFO macros; the straps now take their offset from the pins, and a trial on the release 1.0 floorplan gave none; the top is not yet built with it (signoff/pending, `check-pdn-log`) | spares-1, head |
| clk_core balance (release 1.1) | spread of each level's sinks at most 0.300 ns; each partition's mean within 0.150 ns of the top's; slow and fast | release 1.0 at slow: top 0.697, forwarding 0.573, timekeeping 0.349 ns, partitions +0.651 and +0.707 ns; timekeeping trimmed to 0.270 ns at its own pin on the sign-off parasitics; forwarding and the top open (signoff/pending) | release 1.0 layouts with the head's `check-skew`; spares-1 |
| Signals on Metal1 to Metal5 | met | met on every level; the top's ports sit on their pad cells' Metal5 pins (routing check passes) | release 1.0, 8d18f5d |
| DRC, LVS | clean | clean on every level, the finished chip included | release 1.0, 8d18f5d |
| Seal ring and fill | present | seal ring inside the die; every density within its range | release 1.0, 8d18f5d |
| Scan | 8 chains within 10% | 984 to 986 flops per chain, 7,875 scan flops, traced through all three netlists and shifted in 1,370 cycles (`check-scan`) | release 1.0, 8d18f5d |
| Pins and bonding table | interface specification | pad sides and slots, bonding table and pin list agree with the layout (`check-pins`) | release 1.0, 8d18f5d |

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
RTL and the bad inputs of the current-density, IR-sum, utilization and reset checks), and the reference
model's self-test. The last line reads `N passed, N failed`; a whole run from a fresh clone took 5 minutes 45 seconds at commit 3cb1d7b (13 passed, 0 failed), and 25 minutes 39 seconds at commit f956839 on a machine loaded with two clean sign-off runs.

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
