.. ============================================================================
.. close-3.rst: the top's clock root and last ECO
.. ============================================================================

=====================================================
Run close-3: The Top's Clock Root and Its Last Repairs
=====================================================

Run close-3 started from run close-2 at commit bf444d9. The partitions' layouts were not changed:
forwarding's ECO stage ran again for a changed script and wrote the same DEF and netlist as before,
and timekeeping's stages were all up to date. The top was rebuilt from synthesis, because its SDC had
changed since its last full run. Each layout named below was judged by the sign-off command on its own.

Clock root
==========

In run close-2 the ``clk_core`` pad's output reached 1.222 ns against the pad's 1.2 ns at the slow
corner. The pad stands in the south row below timekeeping, so the nearest free row is 600 um west of
it. Its own net drove the first buffers of both partition trunks there, the delay cells ahead of the
top's tree 1.3 mm to the north, and the three shift-clock taps beside the test muxes in the middle band.

A first attempt (commit e1de54f) hung the three shift taps on one buffer at the pad. The legalizer put
that buffer in the same free row, and its three wires of about 1.5 mm each reached the taps at 1.9 ns
of slew, while the pad's output still read 1.168 ns after placement. The run was stopped after global
route.

The second form (commit d48fb7c) puts one ``sg13g2_buf_16`` at the nearest free row and lets the pad
drive only that wire. Every branch is a chain of ``sg13g2_buf_16`` with a stage every 400 um from it:
each partition's trunk, the top's tree root and each shift mux. After placement the pad's output read
0.405 ns, and every stage's input under 0.39 ns. At sign-off the pad's output is 0.248 ns.

.. code-block:: text

     2  244.0250    0.3980    0.2974    0.2974 ^ clk_core (in)
     1   81.1062    0.2475    0.2015    0.4990 ^ u_pad_clk_core/p2c (sg13g2_IOPadIn)
     6  126.4596    0.0735    0.2227    0.7217 ^ clk_core_root/X (sg13g2_buf_16)

With the faster trunks the top's tree needs no delay cells, and the partitions' registers are
balanced to the top's within 0.19 ns. The ``rx_clk`` domain's own tree behind its test mux is 2.19 ns
long, so in ``shift`` its registers are clocked 0.84 ns after the core's. Hold repair pads the chain
crossings from the core into that domain.

ECO
===

The sign-off run of the first ECO layout (commit d48fb7c) failed three items:

- setup, -0.027 ns at ``u_rx_fifo_control/residence[30]`` at the slow corner in ``func`` and ``mbist``.
  The launching register ``tag_low[8]`` drives 257 fF. The ECO began at +0.155 ns with sign-off's
  parasitics and repaired only below its 0.10 ns margin, and its own hold buffers and routes took
  the rest.
- electrical, fanout. A leaf of the ``rx_clk`` tree drove three registers and eight antenna diodes (11
  against 8), and a buffer from the ECO's capacitance repair drove six loads and four diodes (10). The
  sign-off command counts each diode as a load.
- lvs, inside forwarding. Forwarding's GDS had been written again by its ECO stage, with the same
  cells and wires, after its sign-off run, so no sign-off run vouched for the file that the top read.

Hold met at every corner (+0.0003 ns at the fast corner), and every other check passed, DRC included.

The ECO stage now repairs setup below 0.30 ns at the top, splits a net that its diodes take over the
fanout limit by a copy of its driver, and gives the partitions' inputs 0.15 ns of hold margin (next
section). The second ECO layout split the ``rx_clk`` leaf and two other nets and upsized the two
drivers on the path above. Two nets that ``u_mbist_controller`` registers drive stay at nine loads with
their diodes; the sign-off command does not flag them, since it gave no limit to those pins in the
first layout's run.

.. table:: Top layouts of run close-3 (sign-off command, worst over modes and corners)

   ==============  ====================================================  ==========  =========
   Layout          Change                                                Setup (ns)  Hold (ns)
   ==============  ====================================================  ==========  =========
   close-2 ECO     the pad drives every branch                           +0.066      +0.048
   close-3 ECO 1   root buffer and 400 um chains                         -0.027      +0.0003
   close-3 ECO 5   setup margin 0.30, splits, block hold margin          +0.277      +0.019
   ==============  ====================================================  ==========  =========

The second ECO layout was not judged by the sign-off command. Its stage stopped on an error after
writing the database, and later forms replaced it. Splitting by a copy of the driver left the
memory test address registers over the limit, so a register or gate now gets a new buffer for half
its loads (commit 8ff1b0a). Halving the gates alone left ``cycle_count[9]`` at 13 loads after three
rounds, so the loads are halved with the diodes counted (commit 7dd4257). On that fifth form the
flow's own report leaves ``net3454`` at 9 loads after three rounds.

Flat timing
===========

``check-flat-timing`` on the first ECO layout, with the project's own extraction, passes setup in every
mode (+0.136 ns). The scan-in bound now reads through forwarding's hierarchical pins in a flat netlist.
Hold fails at the fast corner: -0.050 ns from ``u_mbist_controller/bist_address[3]`` into timekeeping's
``bist_address_q[3]`` (``func``, ``mbist``), where sign-off on the partition's view passed the pin with
its 0.05 ns margin, and -0.027 ns at one top register in ``shift``. The third ECO gives the partitions'
inputs 0.15 ns of hold.

The same check with the sign-off runs' parasitics read setup at -0.250 ns on the path that sign-off
itself reads at -0.027 ns, and hold as above. The cause of the difference in the data path (0.22 ns)
was not found, and the check keeps the project's extraction.

What was not done
=================

- The fifth ECO layout (commit 7dd4257) gives SIGNOFF PASS at the top with every check (DRC 2,070 s,
  LVS 1,194 s), recorded in runs/signoff.csv. The flow's own report had left net3454 at 9 loads; the
  sign-off command's electrical check passes 28 of 28 items. No other ECO layout after the first was
  signed off.
- The project's own checks and make handoff were not run on the final layouts.
- Forwarding's ECO stage ran again on the new script and wrote the same DEF; its GDS bytes changed,
  so it was signed off again (SIGNOFF PASS, figures as recorded).
- A release run from a clean checkout at commit 8ff1b0a with ``SIGNOFF_FLAGS="--release --record"``
  stopped at forwarding's sign-off: ``SIGNOFF ERROR: CI and releases compare figures with the
  record; write it in a run of your own``. Its forwarding layout was identical to this run's (same
  DEF checksum), which shows the flow repeats from a clean checkout. The run was stopped.
- The north pads of each rail carry almost no current, because the core ring reaches the pad ring by
  straps on the east and west sides only. The DC current check passes with a wide margin.
