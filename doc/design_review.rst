.. ============================================================================
.. design_review.rst: faults found in the plan and their cover
.. ============================================================================

============================
Helsingor-BTD Design Review
============================

1 Plan Review
=============

The faults below were shown by working concrete cases through the plan before design work began, and
each is listed with its fix and the run that covers it. Bench runs are those of the top-level testbench.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The router holds all 36 ingress credits when ``rst_n`` starts the memory test. Messages it sends
       during the test are lost with their credits, or the chip issues 36 more and the router can
       overrun the RX FIFO with 72. A reset of one port also stopped the other link's credit path,
       because each credit pin runs on the other link's clock.
     - high
     - The router's count is zero after ``rst_n`` and the 36 credits follow the test and clear. Each
       credit path is reset with the link it serves, and the counts are kept in ``clk_core``.
     - bench runs resets (router count back to 36 after each reset alone) and mbist
     - bench run resets passes (commit e42cd83)
   * - R2
     - With both TX FIFO pointers at 140, an egress port reset zeroes only the read pointer. link_tx
       resends 20 messages and, after a wrap, sends one spliced from two halves with a valid CRC. On the
       RX side the core sees 372 words in a 256-word FIFO.
     - high
     - A port reset is a handshake across both sides, and all pointers and counts restart together. A
       port reset never starts the memory test.
     - bench run resets, with the FIFO part full and after a pointer wrap
     - bench run resets passes (commit e42cd83)
   * - R3
     - A port reset released on beat 4 at full rate leaves every seven-beat group across two messages.
       Nothing passes, while a random group meets the CRC about 218 times a second and is forwarded with
       a fresh CRC.
     - high
     - The framing hunts by checking the CRC at every beat and locks on two good CRCs seven beats apart.
       Nothing is written while hunting, and credits still return per seven beats.
     - bench run framing, with a release at each of the seven beat offsets
     - bench run framing passes (commit e42cd83)
   * - R4
     - Test reads of the link-side ports of the two-port macros are launched by ``clk_core`` but timed
       from ``rx_clk`` or ``tx_clk``. They appear asynchronous, so 133 MHz cannot be shown, and the TX
       read register samples test data at a drifting phase.
     - high
     - During the test a glitch-free mux clocks the link side from ``clk_core``. Each BIST clock pin
       shares its functional clock net, and the mux switches only while the port is idle.
     - ``mbist`` timing at both corners, open until the run lands. Bench run mbist with link clocks
       running and stopped
     - closed: ``mbist`` timing meets at every corner in release 1.0 (commit 8d18f5d), worst setup
       +0.224 ns (slow) and hold +0.106 ns (fast); the link sides of the RX and TX FIFOs meet with
       +1.510 and +1.025 ns of setup and +0.107 and +0.193 ns of hold (table below); bench run mbist
       passes
   * - R5
     - With egress credits withheld for 1 ms, a TIME message leaves the RX FIFO 100,000 ``rx_clk``
       cycles after arrival. A 16-bit count sees 34,464 cycles and the correction is 655 us short.
     - high
     - Arrival and residence counts of 32 bits in the tags of beats 0 and 1, and a residence limit
       beyond which a TIME message is stale.
     - bench runs backlog (egress credits withheld for 1 ms with a TIME message queued) and time
     - bench run backlog passes, 100,131 cycles held (commit e42cd83)
   * - R6
     - A commit moving a Gray pointer from 7 to 14 changes three bits at once. A ``clk_core`` sample in
       the skew can read 0, which gives 505 words of occupancy and stale reads, thousands of times a
       second at full rate.
     - high
     - Every crossing pointer or count moves one Gray step per source cycle, so a commit advances the
       visible pointer one word per cycle.
     - bench run phase (random clock phases at full rate) and the sign-off crossing check
     - bench runs phase, seeds 1 and 2, pass (commit e42cd83)
   * - R7
     - Neither partition sees ``rx_clk``, so the arrival time could only allow for a fixed latency. A
       backlog of 12 messages behind 16 TIME copies puts 0.84 us of residence into each logged and
       stamped time, and 2.1 us with a full FIFO.
     - high
     - The top converts the arrival count into a time as the message leaves the RX FIFO, using a
       Gray-coded ``rx_clk`` count, and the time travels with the message.
     - bench run backlog, about 30 messages, logged and stamped times against pin arrival
     - bench run backlog passes (commit e42cd83)
   * - R8
     - ``spi_cs_n`` rises about 20 ns after the last SPI edge, and ``clk_core`` may capture the word up
       to 30 ns after that edge. Clearing on ``spi_cs_n`` loses or corrupts the write, depending on
       phase.
     - medium
     - ``spi_cs_n`` clears only the bit counter and shift register. The finished word and its request
       toggle are held until ``clk_core`` acknowledges them.
     - bench run resets, with ``spi_cs_n`` raised at the minimum time over many ``clk_core`` phases
     - bench run resets passes (commit e42cd83)
   * - R9
     - ``tx_credit`` was an output in the port list and a captured input in the budgets. Either the
       output is unconstrained, or no ingress credit is returned and ingress stalls after 36 messages.
     - medium
     - ``tx_credit`` is an output launched on ``tx_clk`` and timed with ``tx_data`` against
       ``tx_clk_out``. ``rx_credit`` is an input captured on ``rx_clk`` under the west budget.
     - ``func`` timing of ``tx_credit`` at both corners, open until the run lands. Bench run resets
     - closed: in release 1.0 (commit 8d18f5d) ``tx_credit`` meets in ``func`` with +1.345 ns of
       setup (slow) and +0.961 ns of hold (fast), and the egress bundle with +0.879 and +0.900 ns
       (table below); bench run resets passes
   * - R10
     - A forwarding region of 880 x 720 um with four 784 x 119 um macros leaves 245 um of height for
       logic. That is 81% utilization overall and more than the placeable area with 40 um halos, while
       190 um edge strips stay 6% used.
     - high
     - Strips of about 100 um, and regions sized from their own contents at about 60% (1,060 x 810,
       1,060 x 620 and 1,060 x 460 um), computed by the floorplan scripts.
     - placement and global route of each level without overflow, open until the run lands
     - closed: all three levels routed in runs route-1 and top-2, global route without overflow and
       detailed route without violation; 69.6%, 72.0% and 71.0% of each level's core after routing
   * - R11
     - Smaller errors. The dedup write-back falls in cycle 5 or 6, not 4. The unit sizes summed to
       31,000 cells. The east budget left out the 0.3 ns setup uncertainty, and the west input pad's
       rise and fall delays do not cancel for setup.
     - low
     - Corrected in the Design Specification, sections 1, 3.2 and 8.
     - RTL assertion that the write-back falls within 8 cycles of the header's FIFO read. Bench runs
       dedup and workload
     - assertion holds in every bench run (commit e42cd83)

The memory test's timing at both corners, which row R4 calls for, is given below.

.. include:: tables/review_r4.rst

The timing of ``tx_credit`` at both corners, which row R9 calls for, is given below.

.. include:: tables/review_r9.rst

2 Interface Review
==================

A second review of the plan, made after the interface had been specified, found the six further cases
listed below.

.. list-table:: Findings of the interface review
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - I1
     - A plane falls silent with its window still valid. Once the sequence wraps, its stale window
       marks new messages of the other plane as seen and they are dropped.
     - high
     - The other plane's window is emptied when the arriving sequence runs more than 52 ahead of its
       head.
     - bench run dedup
     - bench run dedup passes (commit e42cd83)
   * - I2
     - Messages that arrive while the ingress port is in reset are never committed or discarded, so
       their credits never return and the router's count stays short.
     - high
     - Beat and message counts are kept through port resets and cleared only by ``rst_n``. One credit
       returns for every seven beats received in port reset.
     - bench run resets
     - bench run resets passes (commit e42cd83)
   * - I3
     - A port reset in mid-message leaves a partial message on a partition stream, and every later
       message is framed at the wrong beat.
     - high
     - The streams carry a first-beat flag, and a receiver abandons a message cut short by a new first
       beat.
     - bench runs resets and framing
     - bench runs resets and framing pass (commit e42cd83)
   * - I4
     - One corrupted message sends the framing hunting, and the hunt discards the next two good
       messages as well.
     - medium
     - The framing locks at beat 0 after ``rst_n`` and hunts only after two consecutive bad CRCs.
     - bench run framing
     - bench run framing passes (commit e42cd83)
   * - I5
     - A PROBE waits in the TX FIFO behind a backlog, and that wait enters the measured round trip and
       the link delay.
     - high
     - The PROBE payload carries its departure time, which link_tx corrects by the FIFO residence like
       a TIME message.
     - bench run time
     - bench run time passes (commit e42cd83)
   * - I6
     - A restamped TIME copy waits for room in the TX FIFO after its stamp and leaves with an old time.
     - high
     - The TX FIFO takes a beat 0 only with room for the whole message, and the stamp is taken a fixed
       number of cycles before the write.
     - bench run backlog
     - bench run backlog passes (commit e42cd83)

3 Base Layer Review
===================

The plan for release 1.1 (spare cells, every macro supply pin on the grid, one clock across the
levels) was read against the flow, the project's checks and the sign-off command before the work
began. Its findings are listed below with the run that shows each.

.. list-table:: Findings of the base layer review
   :header-rows: 1
   :widths: 5 33 8 26 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - A spare flop with scan pins is stitched onto a chain by the scan stitcher, or, placed later,
       fails ``check-scan`` as a scan flop on no chain.
     - high
     - The spare flop is ``sg13g2_dfrbp_1``, which has no scan pins, and the clusters are placed after
       the chains are stitched.
     - ``check-scan`` with the spares in, chain lengths unchanged
     - open: ``check-scan`` reads every level, and the top has not been built with the spares (run
       spares-1)
   * - S2
     - A spare flop with a tied clock is an unclocked sink for ``check-flat-timing`` and
       ``check-skew``, and a dont_touch sink stops the tree builder.
     - high
     - The flop's clock pin is joined to ``clk_core`` before the tree is built, and the flop is marked
       dont_touch only afterwards.
     - ``check-flat-timing`` and ``check-skew`` with the spare flops counted as clocked sinks
     - partly: ``check-spares`` found 13 tree buffers ahead of each of timekeeping's 37 spare flops;
       ``check-skew`` and ``check-flat-timing`` open until the top is built (run spares-1)
   * - S3
     - One tie cell per cluster drives over twenty inputs, so the ECO stage's split of crowded nets
       buffers the spare inputs.
     - medium
     - Four tie cells per cluster, at most eight loads each, and the tie nets are dont_touch and left
       out of the split.
     - ``check-spares`` on the final layouts
     - passes on timekeeping's layout, every tie net at most eight loads (run spares-1); forwarding
       and the top open
   * - S4
     - A metal-only change cannot add cells, so without spare delay cells and diodes a rewired path
       that misses hold or breaks an antenna rule has no cure.
     - medium
     - Each cluster holds two ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_antennanp``.
     - cluster content in ``check-spares`` and the spare table
     - passes on timekeeping's 37 clusters (run spares-1); forwarding and the top open
   * - S5
     - The spares and the tree move the recorded figures past the record check's 2%, and
       ``--release`` cannot record.
     - medium
     - runs/signoff.csv is recorded with ``--record`` on a clean build of the final flow before the
       release run.
     - the record item in the release 1.1 run
     - open: release 1.1 has not been run

The changes of release 1.1 are listed below with the run that shows each.

.. list-table:: Changes of release 1.1
   :header-rows: 1
   :widths: 5 33 34 20 8

   * - ID
     - Change
     - Shown by
     - Run
     - Result
   * - C1
     - Spare clusters at every level (specification, section 15.6)
     - ``check-spares`` on each final layout, sign-off of each level with the spares in
     - spares-1
     - timekeeping passes every sign-off item but the record and ``check-spares``; forwarding's
       last repairs did not route in time; top open
   * - C2
     - FIFO macro straps placed from the macros' pin ends
     - the grid stage's strap check and ``check-pdn-log``
     - spares-1
     - no warning on the release 1.0 floorplan; top open
   * - C3
     - Clock trim and partition alignment (specification, section 15.3)
     - the balance targets of ``check-skew``, ``make clock-report``
     - spares-1
     - timekeeping 0.270 ns at its pin; forwarding untrimmed; top open
   * - C4
     - Planned sizes corrected to the measured ones (specification, section 1)
     - ``make unit-cells``
     - size-2
     - done
   * - C5
     - Interface figures derived and measured (Interface Specification)
     - new bench checks, each seen to fail on a wrong bound
     - interface-figures
     - four figures hold, the drop count corrected to 1,025
