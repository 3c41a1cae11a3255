.. ============================================================================
.. top-2.rst: the routed top and the first sign-off runs of every level
.. ============================================================================

=====================================================
Run top-2: Routed Chip and Sign-Off of Every Level
=====================================================

The top was built with ``make final-helsingor`` and ``make chip-gds`` at commit 30e8215, on the
partitions that run eco-1 hands on (forwarding's flow layout, timekeeping's third repair round),
and the sign-off command then ran on every level with ``--record`` (the top again at commit
800e21e with its crossing entries and the mode files' false path to the scan inputs). Detailed
routing of the top took 528 s and ended with no violation; the chip finishing step took 329 s.

.. table:: Sign-off verdicts

   ===========  =======  ============================================================================
   Level        Verdict  Failed checks
   ===========  =======  ============================================================================
   timekeeping  PASS     none (28 passed)
   forwarding   FAIL     slack, clocks, electrical
   helsingor    FAIL     equiv, rtl, macros, routing, drc, slack, clocks, electrical, constrained, levels
   ===========  =======  ============================================================================

.. table:: Main figures (runs/signoff.csv)

   ===========  ==========  =========  ===========  ===========  ==========
   Level        Setup (ns)  Hold (ns)  Cells (um2)  Synth cells  Power (mW)
   ===========  ==========  =========  ===========  ===========  ==========
   forwarding   -0.064      -0.036     154,376      4,420        10.4
   timekeeping  +0.054      +0.023     567,873      23,972       17.3
   helsingor    -0.792      -2.737     254,197      9,330        68.1
   ===========  ==========  =========  ===========  ===========  ==========

The top's worst setup path runs inside ``rx_fifo_control`` into ``stream_arrival``, its recovery
miss (-0.636 ns) is the synchronized core reset reaching 1,850 flops through a chain of
``sg13g2_buf_1`` that starts at 324 fF on the synchronizer's output, and its worst hold miss
(-2.737 ns, shift) is the scan input from ``rx_data[6]`` into the first flop of chain 6, which the
flow leaves unrepaired. Functional hold misses are below 0.14 ns. DRC of the finished chip found
only 68 fill shapes off the 5 nm grid beside the seal ring's corners, and LVS passed.

The project's own checks ran on the same layouts: ``check-scan`` (983 or 985 flops per chain),
``check-xcheck`` on the RTL and on the gate-level netlist, ``check-pins`` and ``check-utilization``
(53.3% flat) pass, and ``check-skew`` passes with the partitions' registers 0.41 and 0.31 ns after
the top's at the slow corner. ``check-flat-timing`` fails with the same paths as the top's sign-off
run (setup -0.574 ns, hold -2.671 ns with the flow's nominal extraction). ``check-ir-sum`` passes
with 0.615% on VDD and 0.468% on VSS, top and forwarding added. ``check-em`` could not run: the
currents it reads put 42.7 mA of the top's 56.7 mA VDD current through the pads.

A second top run with repair limits of 0.75 ns and 0.2 pF, 30% and 40% repair margins and the
ports moved onto the pads' Metal5 pins stopped in global route (GRT-0232, congestion) and was not
kept; its settings were taken back so that the committed flow rebuilds this run.
