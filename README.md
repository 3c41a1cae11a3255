# Helsingor-BTD

Helsingor-BTD is a SpaceFibre broadcast and time-distribution companion chip for a satellite payload
router, in IHP SG13G2. It takes every broadcast message of the router on an ingress link, drops the copy
that arrives over the redundant network, logs what it forwards with its arrival time, corrects and
restamps time messages, and returns the stream on an egress link. It measures the router's links with
probes, selects a grandmaster, disciplines a 96-bit local time and drives a PPS output. It is built in
three levels: the top `helsingor` with the pad ring, and the partitions `forwarding` and `timekeeping`,
with seven SRAMs, at 133 MHz.

![Chip layout (run close-3)](runs/pictures/helsingor_chip.png)

The picture is rendered from the finished chip GDS of run close-3 (`make picture-chip`, commit 7dd4257): the pad ring
with its bond pads and seal ring, forwarding north and timekeeping south, the two FIFO memories
stacked near the east end of the band between them, and the top's cells and grid.

**Status: every level passes the sign-off command; release 1.0 has not been made.** Run close-3
(runs/close-3.rst) gives the top one root buffer for `clk_core` with 400 um buffer chains to every
branch, which brought the pad's output from 1.222 ns to 0.248 ns, and an ECO stage that repairs setup
below 0.30 ns, keeps 0.15 ns of hold at the partitions' inputs and splits nets that antenna diodes take
over the fanout limit. On its last layout (commit 7dd4257) the top gives SIGNOFF PASS, recorded in
runs/signoff.csv, with `forwarding` (SIGNOFF PASS, run close-3) and `timekeeping` (SIGNOFF PASS, run
close-2, layout unchanged). These are runs on the working build, not the release: a release run cannot
write the record (SIGNOFF ERROR), and `make -j4 signoff SIGNOFF_FLAGS=--release` from a clean checkout
with this record, `make handoff` and the project's own checks on these layouts have not been run. Open
items stand with their figures in signoff/pending.

**RTL freeze.** The RTL is frozen at the commit that carries this line. The outline at freeze, from
the cell area of run top-2 at 53% utilization and a core 1.5 times as tall as wide, is derived in the
specification, section 9.4:

| Item | Width (um) | Height (um) | Area |
|---|---|---|---|
| Core | 1,414.7 | 2,122.1 | 3.00 mm2 |
| Die | 2,154.7 | 2,862.1 | 6.17 mm2 |

## Targets and results

Each figure names the run that gave it; runs/ holds the records and the commit of each, and
runs/signoff.csv the sign-off command's recorded figures. Timing is the sign-off command's, on its
own parasitics, at the slow corner (1.08 V, 125 C) for setup and at every corner for hold, with 5%
derates and the specification's uncertainties.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core, timekeeping | 7.518 ns (133 MHz) | +0.275 ns setup, +0.022 ns hold, every check passes (SIGNOFF PASS, run again at commit 891d26f) | close-1, close-2 |
| clk_core, forwarding | 7.518 ns | +0.309 ns setup, +0.052 ns hold, every check passes (SIGNOFF PASS) | close-2 |
| Top, all clocks and modes | 7.518, 10, 10, 40 ns; shift 40 ns | +0.277 ns setup (slow), +0.019 ns hold (shift, fast), every check passes (SIGNOFF PASS); clk_core pad output 0.248 ns against 1.2 | close-3, commit 7dd4257 |
| Logic cells, all levels | about 32,000 | 33,412 (+4.4%) at CANDIDATES = 4, the smallest accepted | close-2 |
| Core utilization at RTL freeze, 1.5 aspect | 53% | 53.3% flat on the routed layouts (`check-utilization`); outline above | close-2 |
| Dedup rate | at most 8 core cycles per message | 8.000 | top-2 |
| Memory test, all seven memories | at most 20,000 cycles | 5,143; a stuck bit planted in each macro in turn fails exactly that macro, started at reset and from SPI (`check-mbist-faults`) | top-2, close-1 |
| Coverage, lines and branches | 90% on each level | 100% on each level | top-2 |
| Mutants caught (bar 26 of 30, 14 of 20) | each level | forwarding 28 and 19, timekeeping 27 and 16, helsingor 26 and 17 | bench-1, top-2; forwarding again in close-2 |
| Static IR drop | 3% per rail (2.0 top, 1.0 each partition) | 0.615% VDD and 0.468% VSS, top and worst partition added | top-2 |
| Signals on Metal1 to Metal5 | met | met on every level; the top's ports sit on their pad cells' Metal5 pins (routing check passes) | close-2 |
| DRC, LVS | clean | clean on every level, the finished chip included | close-2 |
| Seal ring and fill | present | seal ring 36.4 um inside the die; every density within its range | top-2 |
| Scan | 8 chains within 10% | 983 to 986 flops per chain, traced and shifted (`check-scan`) | close-2 |

Misses and open items, each with its figure, are listed in signoff/pending. Checks written by the
project are listed in the specification, section 15.6. On the first top layout of run close-2,
`check-scan`, `check-pins`, `check-xcheck`, `check-skew` and `check-utilization` pass, and
`check-flat-timing` fails on the paths from `rx_data` into forwarding's scan flops (runs/close-2.rst).
`check-ir-sum` last passed on the layouts of run top-2 (VDD 0.421% top + 0.193% forwarding, VSS 0.316%
+ 0.152%). `check-em` sets every instance's power itself and balances the feed currents; on the
partitions' layouts, fed at assumed points, the worst Metal1 segment carries 25.2% (forwarding) and
28.1% (timekeeping) of its DC limit (run close-1), and the chip has not been judged (signoff/pending).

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
model's self-test. The last line reads `N passed, N failed`; a whole run took about 6 minutes (13 passed, 0 failed at commit ad528a0, on a loaded machine about 25 minutes).

    make -j4 signoff

builds every level from a clean checkout to GDS (partitions, their views, the top, the finished chip),
runs the sign-off command on each level and the project's own checks. Each partition's sign-off starts
when its layout is done, beside the top's flow; the top's sign-off waits for both, and the checks that
read only layouts start with the finished chip. `SIGNOFF_FLAGS=--release` passes the release bars to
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
