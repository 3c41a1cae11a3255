.. ============================================================================
.. specification.rst: design specification of Helsingor-BTD
.. ============================================================================

==================================
Helsingor-BTD Design Specification
==================================

1 Design
========

Helsingor-BTD is a SpaceFibre broadcast and time-distribution companion chip in IHP SG13G2, clocked at
133 MHz. It receives every broadcast message of a payload router on an ingress link, drops the copy that
arrives over the redundant network, logs the messages it forwards, corrects and restamps time messages,
and returns the stream to the router on an egress link. It also measures the delay of the router's links
with probes, selects a grandmaster, disciplines a local time and drives a PPS output. Pins, message
formats and registers are defined in the Interface Specification.

The chip is built in three levels. The top level ``helsingor`` contains the pad ring and all logic that
touches a pin or crosses between clocks. The partitions ``forwarding`` and ``timekeeping`` are hardened
separately and run on ``clk_core`` alone, so every clock-domain crossing and every pin-timed path lies in
the top level. The top instantiates them as ``u_forwarding`` and ``u_timekeeping`` with no parameter
override.

The units are listed below with the size planned for each and the size that synthesis gave. Sizes
are logic cells of the IHP standard-cell library, without buffers and tie cells.

.. list-table:: Units and sizes
   :header-rows: 1
   :widths: 12 18 40 12 9 9

   * - Level
     - Unit
     - Function
     - Memories
     - Planned
     - Cells
   * - helsingor
     - link_rx
     - beat capture, framing and CRC check, commit or discard, arrival count
     - RX FIFO
     - 1,500
     - 1,522
   * - helsingor
     - link_tx
     - egress credits, CRC generation, residence correction, forwarded clock
     - TX FIFO
     - 1,300
     - 1,958
   * - helsingor
     - FIFO control
     - Gray-coded pointers, credit crossings, arrival time, port reset handshakes
     -
     - 900
     - 3,377
   * - helsingor
     - SPI slave, register bank
     - SPI mode 0 slave, request crossing into ``clk_core``, top registers, interrupts
     -
     - 2,300
     - 871
   * - helsingor
     - memory test
     - March C- sequencer and the collars of the two FIFO macros
     -
     - 1,500
     - 536
   * - helsingor
     - clock, reset, test
     - reset synchronizers, test and memory clock muxes, scan access on the link pins
     -
     - 500
     - 94
   * - forwarding
     - dedup
     - sequence windows per channel and plane, read-compare-write
     - 2 x 256x64
     - 3,500
     - 1,903
   * - forwarding
     - message buffer
     - message assembly, output buffer, pacing of the stream to timekeeping
     -
     -
     - 528
   * - forwarding
     - log
     - 256 forwarded messages with arrival time, SPI readout
     - 2 x 256x64
     - 1,500
     - 544
   * - forwarding
     - collars, registers
     - four memory test collars, counters, configuration, port registers
     -
     - 2,000
     - 1,516
   * - timekeeping
     - link_delay
     - probes to 16 links, 16 samples per link, filter, asymmetry
     - 1 x 256x32
     - 3,500
     - 3,373
   * - timekeeping
     - stamping
     - arrival correction, restamp per destination link
     -
     - 1,500
     - 4,386
   * - timekeeping
     - gm_select
     - candidate table in flops, ranking, failover
     -
     - 6,800
     - 2,810
   * - timekeeping
     - servo
     - 96-bit time accumulator, PI loop, holdover average, PPS
     -
     - 4,200
     - 9,973
   * - timekeeping
     - registers, collar
     - configuration and status, port registers, one memory test collar
     -
     - 1,000
     - 1,421

The planned sizes are the estimates made before synthesis. The flow synthesizes the partitions flat, so
the measured sizes come from a second synthesis of every level with the same script and settings and
the units' boundaries kept (run size-2 at commit 9108625, ``make unit-cells``). The top is synthesized
with its hierarchy kept in the flow itself. The totals of each level are listed below.

.. table:: Logic cells by level

   ===========  =======  ==============  ============
   Level        Planned  Flow synthesis  Sum of units
   ===========  =======  ==============  ============
   helsingor    8,000    8,358           8,358
   forwarding   7,000    4,208           4,491
   timekeeping  17,000   20,846          21,963
   all levels   32,000   33,412          34,812
   ===========  =======  ==============  ============

The chip is built from the flow's synthesis. It gave 33,412 cells in run close-2, 1,412 (4.4%) above the
estimate of about 32,000, and the same count for every level in run size-2. Each unit of the second
synthesis is mapped apart from its neighbours, while the flat synthesis optimizes across their
boundaries, so the units sum to 1,400 cells (4.2%) more than the flat count. The difference is 283
cells (6.7%) in forwarding and 1,117 (5.4%) in timekeeping.

Of the planned units, link_rx and link_delay lie within 4% of their plans. The others differ for the
reasons below.

At the top level, FIFO control differs most. Each side takes its link clock's 32-bit cycle count across
in Gray code, and the reader turns a message's residence in the RX FIFO into nanoseconds and subtracts
it from a 64-bit sample of the time to give the 64-bit arrival time. link_tx keeps the 32-bit tx_clk
count in Gray code as well, takes the router's 16-bit egress credit count across, and adds a 64-bit
residence to each timed message, 16 bits a beat. The register bank holds only the twelve top registers,
since each partition keeps its registers in a unit of its own. The macros have their own test ports, so
a collar only registers the command bus, writes one background bit across the word and compares the
read word with it (57 cells at a 32-bit port), and a single sequencer of 300 cells serves all seven
memories. The scan chains are inserted by the flow after synthesis, which leaves clock, reset and test
with the reset synchronizers and stages, the clock muxes and the scan output muxes on ``tx_data``.

In forwarding, the windows of dedup are held in its two macros, one 64-bit word per channel in each, and
a single read-compare-write pipeline serves every channel at one message per eight cycles. The log keeps
its entries in two macros as well. Its logic is the write index and count, the copy sequence and a
128-bit holding register, and the readout lies with the registers. Message assembly, the output buffer
and the pacing of the stream form the message buffer, which the plan did not list as a unit. Each of the
four collars compares a 64-bit word in 149 cells, and the registers hold four counters (two of 16 bits
and two of 32), two configuration registers and the log readout.

In timekeeping, stamping holds a queue of three 97-bit message records and a working record, 388 flops,
so that messages keep arriving while the restamped copies of an earlier one are sent. It adds origin and
delay less arrival in 64 bits over two cycles, with a 48-bit round trip for probe responses and a 65-bit
departure stamp. The servo holds two 32 x 16 multipliers for the proportional and integral terms, each
working four bits a cycle in carry-save form over 48 bits, beside the 96-bit time accumulator with its
step adders and the PPS generator with five 64-bit adders. The plan sized gm_select at the default depth
of eight candidates, and it has four, at about 700 cells an entry (section 12). The registers hold sixteen
16-bit configuration registers, and the partition's port registers and its stage of the time to the top
are counted with them, 196 flops with the 64-bit arrival among them.

2 Clocks and Modes
==================

The chip has four clock pins and one generated clock. The four pin clocks are mutually asynchronous.
Setup uncertainty is 3% of each period and hold uncertainty is 50 ps.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 12 26 10 10 42

   * - Clock
     - Source
     - Period
     - Setup unc.
     - Domain
   * - clk_core
     - pad ``clk_core``
     - 7.518 ns
     - 0.226 ns
     - both partitions, register bank, core sides of the FIFOs, memory test
   * - rx_clk
     - pad ``rx_clk``
     - 10.0 ns
     - 0.30 ns
     - link_rx and port A (write) of the RX FIFO
   * - tx_clk
     - pad ``tx_clk_in``
     - 10.0 ns
     - 0.30 ns
     - link_tx and port B (read) of the TX FIFO
   * - tx_clk_out
     - output ``tx_clk_out``, generated from tx_clk, divide by 1
     - 10.0 ns
     - 0.30 ns
     - forwarded clock of the egress bundle
   * - spi_sclk
     - pad ``spi_sclk``
     - 40.0 ns
     - 1.20 ns
     - SPI shift register and bit counter

Timing is signed off in three modes, listed below, at the corners slow_1p08V_125C, typ_1p20V_25C and
fast_1p32V_m40C. Setup is closed at the slow corner and hold at the slow and fast corners.

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 10 10 14 56

   * - Mode
     - test_mode
     - scan_en
     - BIST enables
     - Clocking
   * - func
     - 0
     - 0
     - 0
     - every domain on its own pin clock
   * - mbist
     - 0
     - 0
     - 1
     - link sides of both two-port macros switched to ``clk_core`` by a glitch-free mux, so every test
       path is timed at 133 MHz
   * - shift
     - 1
     - 1
     - free
     - every domain clocked from the ``clk_core`` pad at 25 MHz (40 ns, setup uncertainty 1.20 ns)

In ``shift`` every chain runs on one clock, so no lock-up latches are needed. Capture is not a signed-off
mode.

The worst setup and hold paths of every level at sign-off are given below.

.. include:: tables/timing.rst

The timing exceptions of every level are given below with their reasons and the endpoints they reach.

.. include:: tables/exceptions.rst

3 Message Path
==============

3.1 Flow
--------

A message on the link is seven 16-bit beats (Interface Specification, section 3.1). It passes through
the chip in five steps.

1. link_rx samples beats on ``rx_clk``, checks the CRC and writes each beat into the RX FIFO with a
   16-bit tag. The tags of beats 0 and 1 hold a 32-bit count of ``rx_clk`` cycles at beat 0. The write
   pointer seen by the core advances only when the message ends with a good CRC. A bad message is
   discarded by rewinding the write pointer and its credit is returned at once. Framing follows
   section 13.
2. When beat 0 leaves the RX FIFO, the top converts the arrival count into an arrival time. A free-running
   ``rx_clk`` count crosses into ``clk_core`` in Gray code, and the residence is its difference from the
   stored count plus the fixed latency of the synchronizer. The arrival time is ``time_now`` less 10 ns
   for every cycle of residence and less 13 ns. The 13 ns are half an ``rx_clk`` cycle, by which the
   count trails the last counted edge on average, and the two core cycles by which the count is seen
   late, less the one cycle by which ``time_now`` trails the time (5 + 2 x 7.519 - 7.519 = 12.5 ns). A
   message whose residence exceeds the limit of the Interface Specification, section 4.2, is marked
   stale. Arrival time and stale flag travel with the message through both partitions.
3. forwarding takes one message every 8 ``clk_core`` cycles, runs the duplicate drop, logs the messages
   it accepts and passes them to timekeeping, at most one every 7 cycles.
4. timekeeping corrects TIME messages by the source link's one-way delay, hands announces to gm_select
   and probe responses to link_delay, inserts its own probes and the restamped TIME copies, and writes the
   TX FIFO through the top.
5. link_tx sends a message when it holds an egress credit. For TIME and PROBE messages it adds the
   residence in the TX FIFO to the payload time as beat 0 leaves, using a 32-bit tag in ``tx_clk``
   cycles held in the tags of beats 0 and 1. The addend is 10 ns times the ``tx_clk`` count at launch
   less the tag, less 35 ns. The tag is the count seen in ``clk_core`` in the stamp cycle, which trails
   by two core cycles and half a ``tx_clk`` cycle, and the stamp refers to the FIFO write two cycles
   later (5 + 4 x 7.519 = 35.1 ns). It then generates the CRC.

Residence in either FIFO must stay out of the time correction, because it reaches microseconds under a
backlog and grows without bound while the router withholds egress credits. Every pointer or count that
crosses between clock domains moves by at most one Gray step per cycle of its source clock. A commit
therefore advances the visible write pointer by one word per cycle, which keeps pace with back-to-back
messages of seven beats.

3.2 Dedup Schedule
------------------

The duplicate drop is scheduled from the cycle in which a message's header leaves the RX FIFO macro,
counted as cycle 0. The top registers ``in_ready`` once, so the header reaches the input register of
forwarding 4 cycles after the top samples ``in_ready`` high. forwarding then holds ``in_ready`` low for
3 cycles after each header, which gives 8 cycles per message. The cycles are listed below.

.. table:: Dedup cycle schedule

   =====  ============================================================================================
   Cycle  Event
   =====  ============================================================================================
   -2     ``in_ready`` high at the top, sampled at the end of the cycle
   -1     header read issued, only with all seven words of the message visible in the RX FIFO
   0      header at the read data pins of the RX FIFO macro
   1      header in the register at the FIFO pins, driven on the stream with ``first``
   2      header in the input register of forwarding, both window macros read at the channel address
   3      beat 1 (plane and sequence) in the input register, windows at the macro read data pins
   4      windows in the registers at the macro pins, sequence compared against both heads
   5      verdict and new window word formed, ``drop_enable`` taken
   6      verdict passed on, new word written to the arriving plane's macro, other plane's valid bit
          cleared if due, ``in_ready`` high again
   8      earliest next header at the RX FIFO pins
   10     earliest next header in the input register and next window read
   =====  ============================================================================================

The write-back falls in cycle 5 or 6, with the word formed in 5 and written in 6. The next window read
comes 4 cycles later, so no bypass is needed at one message per 8 cycles, and the write-back lies within
the 8-cycle bound of the Interface Specification, section 6.1. dedup asserts in simulation that the
write-back falls within 6 cycles of the header reaching the input register and that no header arrives
while a lookup is in flight. The top-level testbench reports ``FIGURE dedup_cycles_per_msg`` from the
unit's own cycle and message counters once a backlog has drained.

3.3 Critical Loops
------------------

SRAM read data sets the core's critical path. The kit's slow Liberty gives 5.15 ns from clock to read
data on the 256x64 macro. With the 5% late derate and the setup uncertainty, 7.518 - 5.41 - 0.23 =
1.88 ns remain for wiring, the setup time of the capturing register and the clock skew between them.
Every read data pin therefore drives a register placed at the macro's pin edge, with no logic between,
and both the function and the memory test collar read that register.

The 96-bit time (64 bits of nanoseconds and 32 fraction bits) adds its increment in every cycle and
must remain a one-cycle loop. Its upper bits use a carry-select or parallel-prefix adder. The PI update
runs once per TIME message, so its multiplications may take several cycles. The servo is pipelined with
one wide add or one saturation per stage and takes a sample every 6 cycles at most.

4 Internal Interfaces
=====================

4.1 Partition Ports
-------------------

Partition ports are grouped by prefix. Every port is registered inside the partition. The groups are
listed below.

.. list-table:: Partition ports
   :header-rows: 1
   :widths: 14 43 43

   * - Prefix
     - forwarding
     - timekeeping
   * - clk_core, rst_n
     - clock, and reset already synchronized to ``clk_core``
     - same
   * - in\_
     - stream from the RX FIFO reader: ``valid``, ``ready``, ``first``, ``beat[15:0]``,
       ``arrival[63:0]``, ``stale``
     - same signals, from forwarding
   * - out\_
     - same signals, to timekeeping
     - ``valid``, ``ready``, ``first``, ``beat[15:0]`` to the TX FIFO writer
   * - time\_
     -
     - ``time_now[63:0]``, nanoseconds to the arrival-time conversion, one cycle behind the time
   * - reg\_
     - ``address[6:0]``, ``write_data[15:0]``, ``write``, ``read``, ``read_data[15:0]``, ``ready``
     - same
   * - bist\_
     - command bus in, ``inject[3:0]``, ``fail[3:0]``
     - command bus in, ``inject``, ``fail``
   * - scan\_, test_mode
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - same
   * - pps, holdover, irq
     -
     - board outputs to the top, where ``irq`` is combined with the top's own interrupts

4.2 Stream Protocol
-------------------

A message on a partition stream is six beats, beats 0 to 5 of the wire format. The CRC beat is dropped
on ingress and generated again by link_tx. The rules are as follows.

- ``first`` is high on beat 0 only. Once a message has started, its six beats follow in six consecutive
  cycles with ``valid`` high.
- ``arrival`` and ``stale`` are valid in the cycle of beat 5 and undefined otherwise.
- ``ready`` is a registered output of the receiver and means that a new message may start. The sender
  starts a message only in a cycle in which it sees ``ready`` high. Because both sides register their
  ports, the sender may see ``ready`` up to two cycles late, so a receiver holds ``ready`` high only
  while it has room for two whole messages beyond those it has seen start.
- forwarding paces its own input. The top's reader spends 7 cycles per message because it also reads the
  CRC word. It reads a header only in a cycle after it has seen ``in_ready`` high, and only when all
  seven words of the message are visible, so beats 1 to 5 follow the header in consecutive cycles.
  forwarding drops ``in_ready`` within two cycles of a first beat and raises it again when the next
  beat 0 may be read, at the earliest 8 cycles after the previous one (section 3.2).
- A receiver that sees ``first`` while it still expects beats of an earlier message abandons that
  message. This happens only after an ingress port reset has cut a message.
- The top raises ``out_ready`` towards timekeeping only while the TX FIFO has room for two whole messages
  (12 words) beyond the words already in flight, and holds it low while the egress port is in reset.
  The TX FIFO holds six words per message, because link_tx generates the CRC, and up to 255 words, so
  ``out_ready`` is high while the reserved words plus 12 are at most 255.
  After an egress port reset, the TX FIFO writer discards beats until a beat with ``first``.
- timekeeping stamps a TIME copy or a PROBE with the time of the cycle in which its beat 0 is on
  ``out_beat`` (``time_now`` one cycle later). The top writes that beat into the TX FIFO exactly
  ``STAMP_TO_WRITE_CYCLES`` (2) cycles later. The constant is declared in both levels, and the stamp adds
  that many cycles of the nominal increment.

4.3 Register Bus
----------------

The top decodes the SPI address and forwards each request to the level that owns it (top 0x00 to 0x1F,
forwarding 0x20 to 0x3F, timekeeping 0x40 to 0x7F). It raises ``reg_write`` or ``reg_read`` for one
cycle towards the owner only, with the full 7-bit address and the write data held until the answer. The
partition answers with ``reg_ready`` high for one cycle within 16 cycles. On a read, ``reg_read_data`` is
valid in that cycle and 0 otherwise. One request is outstanding at a time. An unused address in a
partition's range reads 0 and changes nothing. The top ends a request that is not answered within
31 cycles, and a read then returns 0. A ``LOG_DATA0`` read answers about 6 cycles after the request,
because the copy waits for a cycle in which the log macros are not written.

4.4 Memory Test Bus
-------------------

The sequencer drives the command bus from registers, and each partition registers it once more at its
boundary before the collars. The signals are listed below.

.. table:: Memory test bus

   ================  =====  ==================================================================
   Signal            Dir    Meaning
   ================  =====  ==================================================================
   bist_enable       in     high for the whole test, drives each macro's BIST enable
   bist_write        in     write at ``bist_address`` in this cycle
   bist_read         in     read at ``bist_address`` in this cycle
   bist_address      in     word address, 8 bits
   bist_data         in     data background, copied to every bit of the word
   bist_check        in     compare the read issued in this cycle against ``bist_data``
   bist_clear        in     clear the sticky fail flags, sent at the start of each test
   bist_inject       in     invert the expected data in the chosen collars
   bist_fail         out    sticky fail flag per collar
   ================  =====  ==================================================================

A collar aligns the comparison with its read data register, three cycles after the command reaches the
collar. After the test, forwarding sets ``LOG_WRITE_INDEX`` and ``LOG_COUNT`` to 0 and timekeeping
clears every link's sample count, sum and write index. The memories hold zeros after the test, which
reads back as an empty window. Functional accesses are kept one cycle away from every change of
``bist_enable``, so they stop a cycle before the test and resume two cycles after it. The log counts
clear within those two cycles, and a ``LOG_DATA0`` copy taken in them returns zeros.

5 Memories
==========

The chip contains seven SRAM macros, all 256 words deep. They are listed below.

.. list-table:: Memory instances
   :header-rows: 1
   :widths: 22 32 12 34

   * - Instance
     - Macro
     - Level
     - Ports and content
   * - u_rx_fifo_ram
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - helsingor
     - A write on ``rx_clk``, B read on ``clk_core``. Beat and arrival count tag.
   * - u_tx_fifo_ram
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - helsingor
     - A write on ``clk_core``, B read on ``tx_clk``. Beat and residence tag.
   * - u_window_ram_nominal
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - forwarding
     - Window of plane 0 per channel.
   * - u_window_ram_redundant
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - forwarding
     - Window of plane 1 per channel.
   * - u_log_ram_low
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - forwarding
     - Log entry bits 63 to 0.
   * - u_log_ram_high
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - forwarding
     - Log entry bits 127 to 64.
   * - u_delay_ram
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - timekeeping
     - 16 samples for each of 16 links.

A window word holds a valid bit, the 11-bit head and 52 seen bits, placed as listed below. Emptying a
window clears only its valid bit, so both window macros are written from one data register.

.. table:: Window word

   =======  ======  ==========================================================
   Bits     Field   Meaning
   =======  ======  ==========================================================
   63       valid   the window holds a head
   62:52    head    highest sequence recorded on the plane
   51:0     seen    bit k set when sequence head - k - 1 has been seen
   =======  ======  ==========================================================

A log entry holds beats 0 to 5 and 32 bits of arrival time. The RX FIFO holds 36 messages of seven words
(252 of 256 words).

Each macro sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1 and offers a functional port and
a test port. The kit's Liberty times read data from ``A_CLK`` and ``B_CLK`` only, so each BIST clock pin
is tied to the net of its functional clock pin. The macro outlines are 784.48 x 118.78 um (1P 256x64),
416.64 x 118.78 um (1P 256x32) and 702.83 x 136.97 um (2P 256x32). The kit's fast SRAM view is
characterized at -55 C and is used with the standard cells' fast corner at -40 C.

6 Memory Test
=============

One March C- sequencer in the top runs on ``clk_core``. It starts after ``rst_n`` and on an SPI command,
never after a port reset, and drives all seven macros in parallel because they share a depth of 256. A
collar beside each macro expands the data background, drives the macro's BIST pins from registers,
compares the registered read data and keeps a sticky fail flag. The top holds two collars, forwarding
four and timekeeping one.

A two-port macro is tested through port A and then through port B, and the single-port macros run the
same march in both passes, so all collars follow one command stream. During the test a glitch-free mux
clocks the link side of each two-port macro, with its functional and BIST clock pins and the registers
at its pins, from ``clk_core``. Every test read is then timed at 133 MHz by the kit's own arcs. The mux
and the BIST enables change only while the port is idle, because the macro must not be accessed in the
cycle before or after its BIST enable changes.

The mux is break-before-make. Each side turns its clock enable on only after its synchronizer shows the
other side's enable off, and changes it only while its own clock is low. The core side passes the select
to the link side only once it has seen the link side running, or while ``clk_core`` holds that side in
its port reset for a stopped link clock, which lasts until the select falls. A link side that leaves its
port reset as the select rises therefore cannot act on samples taken before the rise, and the two
enables are never on together. The sequencer sets the BIST enable once both muxes report the core
side on.

The test takes 10 operations per word over 256 words and two ports, 5,120 cycles, plus the pipeline
latency and the clock switches' handshakes, 5,152 to 5,172 cycles after ``rst_n``
(``check-clock-switch``, run faults-1) against the limit of 20,000. The top-level testbench reports
``FIGURE mbist_cycles`` from the start to the done flag. No ingress credit is issued for a FIFO that is
under test or not yet cleared.

7 Pins and Package
==================

The package is an 80-pin ceramic flat pack with 24 pads on the west and east sides and 16 on the north
and south sides. It carries 50 signal pads, 16 core supply pads, 12 I/O supply pads and two unused
slots. The assignment by side is listed below. The order within each side is given in the Interface
Specification, section 2.

.. table:: Pads by side

   =====  ==================================================  ===  ===  =====  =====  ======
   Side   Signal pads                                         VDD  VSS  IOVDD  IOVSS  unused
   =====  ==================================================  ===  ===  =====  =====  ======
   west   ingress link ``rx_``, 19                            1    1    2      1      0
   east   egress link ``tx_``, 20                             1    1    1      1      0
   south  ``clk_core``, ``rst_n``, SPI, board outputs, 9      2    2    1      2      0
   north  ``test_mode``, ``scan_en``, 2                       4    4    2      2      2
   =====  ==================================================  ===  ===  =====  =====  ======

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Pad instances are named
``u_pad_<port>``, with ``u_pad_rx_data_<k>`` for bus bits and ``u_pad_vdd_<side><n>`` and the like for
supplies. An unused slot is filled with I/O filler and has no bond pad.

The west bundle is all inputs and is timed against ``rx_clk``. Its ``rx_credit`` carries the router's
credits for the egress link. The east bundle is all outputs except ``tx_clk_in`` and is timed against
``tx_clk_out``. Its ``tx_credit`` returns credits for the ingress link. Each credit path is reset with the
link that it serves, not with the clock that it runs on. The freed and returned counts are kept in
``clk_core``, so a reset of a link domain loses no credit.

8 Port Budgets
==============

8.1 Link Window
---------------

The router's skew and the board take 6.5 ns of each 10 ns link window, which leaves 3.5 ns for the pad,
the capture or launch flop and the insertion of the forwarded clock. The input delay of the west bundle
is 1.0 ns minimum and 6.5 ns maximum against ``rx_clk`` at its pin, and the output delay of the east
bundle is the same against ``tx_clk_out``.

8.2 West Side
-------------

Data and ``rx_clk`` pass through the same input pad type. For hold, a rising data edge meets the rising
clock edge, the pad delays cancel and the binding term is the clock insertion to the capture flops. With
1.0 ns of minimum input delay, less 0.05 ns hold uncertainty and the flop's hold time, the insertion
must stay below about 0.8 ns at the fast corner. The bundle spans about 1,500 um of the west edge, so the
capture flops are placed behind their pads on a short spine from the ``rx_clk`` pad, which sits in the
middle of the bundle.

For setup the pads do not cancel. The input pad rises in about 0.13 ns and falls in 0.72 to 0.94 ns at
the slow corner, so a falling data edge arrives up to 0.81 ns later than the clock. The margin is
10 - 6.5 - 0.81 - 0.30 = 2.39 ns less the flop's setup time, about 2 ns.

``rx_credit`` is captured on ``rx_clk`` under this budget and then crosses to ``tx_clk`` for link_tx.

8.3 East Side
-------------

``tx_clk_out`` leaves through the same output pad type and load as the data, so the pad delays largely
cancel. The launch flops' clock insertion, their clock-to-output delay and the wiring to the pads, less
the path of the forwarded clock from ``tx_clk_in`` to ``tx_clk_out``, must fit in
3.5 - 0.30 - 0.35 = 2.85 ns. The 0.30 ns is the setup uncertainty and the 0.35 ns is the difference
between the two pads under the 5% derate. ``tx_credit`` is launched on ``tx_clk`` and timed with
``tx_data`` against ``tx_clk_out``.

8.4 Board Outputs and SPI
-------------------------

``pps``, ``holdover`` and ``irq`` must be valid 12 ns after the ``clk_core`` edge at its pin, into
10 pF. With a period of 7.518 ns this is an output delay of 7.518 - 12 = -4.482 ns against ``clk_core``.
The 16 mA output pad takes about 4.4 ns into 10 pF at the slow corner, which leaves about 7.6 ns for the
clock insertion, the flop and the wiring.

The SPI input and output delays are 16 ns against ``spi_sclk`` at 40 ns. MOSI is sampled on the rising
edge, and MISO is launched from the rising edge and sampled by the master one whole period later. Each
path then has 40 - 16 - 1.2 = 22.8 ns for pads, clock insertion and flop. A launch on the falling edge
would leave about 4 ns for two pads and is not used.

8.5 Loads, Scan Pins and Partitions
-----------------------------------

The budgets of every port are listed below. Loads not set by the board requirements are chosen here.
Every link output, ``tx_clk_out`` included, has the same load, as the east budget needs.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 12 16 14 14 14

   * - Ports
     - Mode
     - Reference
     - Min (ns)
     - Max (ns)
     - Load
   * - ``rx_data``, ``rx_valid``, ``rx_credit``
     - func, mbist
     - ``rx_clk`` pin
     - 1.0
     - 6.5
     -
   * - ``tx_data``, ``tx_valid``, ``tx_credit``
     - func, mbist
     - ``tx_clk_out``
     - 1.0
     - 6.5
     - 5 pF
   * - ``tx_clk_out``
     - all
     -
     -
     -
     - 5 pF
   * - ``spi_mosi``, ``spi_cs_n``
     - func, mbist
     - ``spi_sclk`` pin
     - 0.0
     - 16.0
     -
   * - ``spi_miso``
     - func, mbist
     - ``spi_sclk`` pin
     - 0.0
     - 16.0
     - 10 pF
   * - ``pps``, ``holdover``, ``irq``
     - func, mbist
     - ``clk_core`` pin
     - 0.0
     - -4.482
     - 10 pF
   * - ``rx_data[7:0]`` (scan in)
     - shift
     - ``clk_core`` pin
     - 0.0
     - 16.0
     -
   * - ``tx_data[7:0]`` (scan out)
     - shift
     - ``clk_core`` pin
     - 0.0
     - 16.0
     - 5 pF
   * - partition inputs
     - all
     - ``clk_core``
     - 0.0
     - half period
     - buf_4 drive
   * - partition outputs
     - all
     - ``clk_core``
     - 0.0
     - half period
     - 15 fF

``test_mode`` and ``scan_en`` are static in every mode. Each partition budget is half the period on each
side of the boundary, 3.759 ns at 133 MHz and 20 ns in ``shift``, because every partition port is
registered inside the partition.

The slack of each port bundle of the chip at sign-off is given below.

.. include:: tables/bundles.rst

9 Floorplan
===========

9.1 Die and Core
----------------

The figures of sections 9.1 and 9.2 are the plan's estimates made before synthesis; section 9.3 gives
the outline that the floorplan scripts derived from the first synthesis. The core is 1.5 times as tall as it is wide, and its area follows from 53%
utilization counted flat over the top's core area, with every standard cell and macro of all three
levels. The derivation is listed below.

.. table:: Core and die derivation

   ==================================================  ==================
   Quantity                                            Value
   ==================================================  ==================
   standard cells, about 32,000 estimated at 20.3 um2  650,000 um2
   macros, 4 x 93,181 + 49,489 + 2 x 96,267            614,744 um2
   core at 53% utilization                             2,386,000 um2
   core width, square root of area / 1.5               1,260 um
   core height                                         1,890 um
   ring per side, bond offset 140, pad 180, ring 50    370 um
   die                                                 2,000 x 2,630 um
   pad-limited height, 24 x 80 + 2 x 180 + 2 x 140     2,560 um
   pad-limited width, 16 x 80 + 2 x 180 + 2 x 140      1,920 um
   ==================================================  ==================

The die height exceeds the pad-limited height by only 70 um. If the first synthesis gives a smaller area,
the height is set by the west and east pads and the core is at least 1,820 um tall.

Synthesis gave 33,412 logic cells, 4.4% more than the estimate (section 1). The outline at RTL freeze is
derived from the cell area of the signed-off layouts (section 9.4).

9.2 Regions
-----------

The floorplan follows the data flow from the west pads to the east pads. Each region is sized from its
own macros and cells at about 60% of its area, as listed below.

.. table:: Regions

   ===============  ==============  ========================================  ===========
   Region           Size (um)       Content                                   Utilization
   ===============  ==============  ========================================  ===========
   west strip       100 x 1,890     link_rx capture flops and spine           16%
   east strip       100 x 1,890     link_tx launch flops                      14%
   forwarding       1,060 x 810     four 256x64 macros, 7,000 cells planned   60%
   middle band      1,060 x 460     two FIFO macros, FIFO control, SPI,       59%
                                    register bank, memory test sequencer
   timekeeping      1,060 x 620     one 256x32 macro, 17,000 cells planned    60%
   ===============  ==============  ========================================  ===========

The edge strips are set by the port budgets of section 8 and not by their area. forwarding sits in the
north. Its four macros are stacked in two facing pairs, with the pin edges of each pair towards a shared
logic band, and a side column carries the vertical wiring. The macros block Metal1 to Metal4 and Metal5
runs horizontally, so the column is needed. timekeeping sits in the south beside the clock, SPI and PPS
pads. In the middle band the RX FIFO lies against the west strip below forwarding and the TX FIFO
against the east strip above timekeeping. The register bank, SPI slave and sequencer fill the pockets
beside them, with the SPI shift flops near the south pads.

Macros are placed in R0 or MX only, with their pins towards the logic that uses them, and keep halos
wide enough for global routing between stacked macros. Only the antenna diodes of an SRAM's inputs
stand in its halo, locked beside its pins (section 15.5). The floorplan scripts find macros and pads by
query and compute every outline from the core, the macro sizes and the synthesized cell area.

9.3 As Placed
-------------

The floorplan scripts derive the outline from the synthesized cells and the macro sizes. After run
place-3 (commit e6e35ba) the outline is as listed below.

.. table:: Outline after the first synthesis

   ==========================  ==========================  ==================
   Item                        Size (um)                   Utilization
   ==========================  ==========================  ==================
   die                         2,149.9 x 2,857.7
   top core                    1,409.8 x 2,116.8           69%
   forwarding                  1,017.6 x 771.1             66%
   timekeeping                 1,209.6 x 733.3             63%
   ==========================  ==========================  ==================

After the RTL mends of run faults-1 timekeeping is 1,211.0 x 733.3 um, and the die is unchanged.

The die is 150 um wider and 228 um taller than the estimate, because timekeeping came out 1,210 um wide
and the core keeps its 1.5 aspect ratio. Each utilization is of the level's own placeable area; the
flat utilization of section 9.1 is judged at RTL freeze. The strips are reserved by the regions' sizes
only. The link units are not fenced into them: link_rx is placed in the west part of the middle band and
link_tx in its east channel. Both link bundles meet their budgets at every corner with more than the
flow's repair margins (section 8.5), so this placement is the design.

9.4 At RTL Freeze
-----------------

The outline at RTL freeze follows from the cell area of the first signed-off layouts (runs route-1,
eco-1 and top-2): every standard cell of the three levels after clock trees and repairs, fill,
decap and tap cells left out, and the seven macros at their outlines. The derivation is listed
below; the ring per side is that of section 9.1.

.. table:: Outline at RTL freeze

   ==================================================  ==================
   Quantity                                            Value
   ==================================================  ==================
   standard cells, all levels                          976,447 um2
   macros                                              614,744 um2
   total                                               1,591,191 um2
   core at 53% utilization                             3,002,247 um2
   core width, square root of area / 1.5               1,414.7 um
   core height                                         2,122.1 um
   die, with a ring of 370 um per side                 2,154.7 x 2,862.1 um
   die area                                            6.17 mm2
   ==================================================  ==================

Run top-2 laid out a core of 1,409.8 x 2,116.8 um, for a flat utilization of 53.3%
(``check-utilization``). From run close-1 on, the floorplan takes the frozen outline (``CORE_SIZE`` in
the top's flow settings) rounded down to the placement grid: a core of 1,414.56 x 2,120.58 um and a die
of 2,154.72 x 2,861.46 um, 6,165,627 um2 against the goal of at most 6,170,000 um2. The floorplan stops
if the cells would need more.

10 Power Grid
=============

Signals are routed on Metal1 to Metal5. The core ring and grid use Metal5, TopMetal1 and TopMetal2. The
ring's 10 um lines stand 5.0 um apart, the space that the kit asks beside a TopMetal2 line wider than
5.0 um over a run of more than 50 um. Each
partition brings its supply pins out on TopMetal1, with Metal5 straps across its macros, and the top
connects them from TopMetal2. The 16 core supply pads are spread over all four sides.

A cell inside a partition sees the drop of the top grid and that of its own grid in series, so the
static IR drop limit of 3% per rail is divided between the levels as listed below.

.. table:: IR-drop budget per rail

   ===========  =======  ===================================================
   Level        Share    Path
   ===========  =======  ===================================================
   helsingor    2.0%     supply pads to partition pins and top-level cells
   forwarding   1.0%     partition pins to its cells and macros
   timekeeping  1.0%     partition pins to its cells and macros
   ===========  =======  ===================================================

DC current density in the grid and at the supply pads is checked against the limits in the technology
LEF by the project's own script.

11 Reset and Test
=================

``rst_n`` is asynchronous and is synchronized separately into ``clk_core``, ``rx_clk`` and ``tx_clk``
(asynchronous assertion, synchronous release). The core synchronizer's output passes one more register
stage for each unit of the top and for each partition (rx_fifo, tx_fifo, spi, registers, mbist,
forwarding, timekeeping), so that every unit leaves reset in the same cycle, one cycle after the
synchronizer, from a stage placed among its own flops. A single output missed recovery by 0.636 ns on
its way to 1,850 flops (run top-2). The partitions receive it already synchronized. In the
SPI domain ``rst_n`` clears everything, while ``spi_cs_n`` high clears only the bit counter and the shift
register. A finished write therefore keeps its word and request toggle until ``clk_core`` acknowledges
it.

Each link port can be reset alone by a register bit. A port reset is a handshake across both sides of the
port's FIFO. Both pointers, the commit pointer and the tag count restart together before any word is
written or sent. The link side enters reset asynchronously and leaves it through the reset synchronizer
of its domain, so a port reset completes without the link clock. A held port whose link clock shows no
edge for 16 ``clk_core`` cycles is reset by force from ``clk_core``, so neither the handshake nor the
memory test waits for that clock. Only a message already on the egress wire waits for ``tx_clk`` to
finish. The framing and credit counts are not reset by a port reset (section 13). While a port is in
reset it accepts no transfer and sends nothing. The outcome of each reset is given in the Interface
Specification, section 12.

With ``test_mode`` high the reset synchronizers are bypassed, the test clock muxes select ``clk_core``
and ``scan_en`` holds every clock gate open. Eight chains enter on ``rx_data[k]`` and leave on
``tx_data[k]`` for k from 0 to 7, balanced in length within 10%. Each partition declares its scan ports
in the RTL and carries whole chain segments, and scan is inserted by the flow.

12 Sizing Parameter
===================

The candidate depth ``CANDIDATES`` of gm_select is the one sizing parameter. It is a parameter of
``timekeeping`` with an accepted range of 4 to 12. The plan put each entry at about 750 cells and the
default at 8.

The logic cells at the first synthesis of every level (run place-1, and the timekeeping synthesis of
run place-2 at commit bb6646f) are listed below, without buffers and tie cells.

.. table:: Logic cells by level and candidate depth

   ==========  ===========  ===========  ===========  ===========
   CANDIDATES  forwarding   timekeeping  helsingor    chip total
   ==========  ===========  ===========  ===========  ===========
   4           4,220        20,684       8,877        33,781
   5           4,220        21,595       8,877        34,692
   6           4,220        22,123       8,877        35,220
   8           4,220        23,479       8,877        36,576
   ==========  ===========  ===========  ===========  ===========

Each entry costs about 700 cells. Even at the smallest accepted depth the chip lies 1,781 cells (5.6%)
above the planned 32,000, so ``CANDIDATES`` is set to 4, the value nearest the estimate. Because the top
passes no parameter, the value is set in the partition's default alone.

Mapping timekeeping and the top with ABC's speed script to close timing (run place-2, commit e319882)
moved the counts to 4,220 for forwarding, 20,846 for timekeeping and 8,032 for the top, 33,098 in all,
3.4% above the estimate. Run close-2 gave 4,208, 20,846 and 8,358, 33,412 in all, 4.4% above the
estimate, and the RTL has not changed since. Run size-2 at commit 9108625 gave the same counts. With the
parameter at the bottom of its range the excess stays, and section 1 gives the measured size of every
unit beside its plan. The excess comes from stamping (4,386 cells against 1,500 planned, for its queue of
three message records) and the servo (9,973 against 4,200, for its two multipliers, the 96-bit time
accumulator and the PPS generator). With four entries, gm_select lies 3,990 below its plan, and
forwarding lies 2,792 below its own.

13 Decisions
============

The points below were settled when the interface was specified and when the RTL was written, and they
refine the design described above. Each is listed with the section that states it, in the Interface
Specification (I) or in this document (D), and the reason.

.. list-table:: Decisions
   :header-rows: 1
   :widths: 46 14 40

   * - Decision
     - Section
     - Reason
   * - Framing takes the first beat after ``rst_n`` as beat 0 and hunts only after two consecutive bad
       CRCs.
     - I 4.1
     - The router holds no credit before the chip issues them, so the first beat is known. One bad
       message costs only itself.
   * - Beat and message counts for credits are kept through port resets and cleared only by ``rst_n``.
       One credit is returned per seven beats received while hunting or in port reset.
     - I 4.3
     - Messages sent during a port reset would otherwise lose their credits for good.
   * - An egress port reset finishes the message on the wire before flushing.
     - I 5.3
     - The router never sees a cut message.
   * - Partition streams carry a first-beat flag, and a receiver abandons a cut message.
     - I 4.4, 5.3
     - A port reset in mid-message cannot misframe the streams behind it.
   * - The TX FIFO takes a beat 0 only with room for the whole message.
     - I 7.4
     - The delay from stamp to FIFO write is fixed, so a restamped TIME copy never leaves with an old
       time.
   * - PROBE payloads carry the departure time and are corrected in link_tx like TIME messages.
     - I 5.2, 7.2
     - The wait in the TX FIFO drops out of the measured round trip.
   * - The other plane's window is emptied when the arriving sequence is more than 52 ahead of its head.
     - I 6.1
     - A silent plane cannot drop new messages after the sequence wraps.
   * - Stale TIME messages are dropped and counted in ``STALE_COUNT``.
     - I 4.2, 7.4
     - A TIME message with an unreliable arrival time must not be forwarded or used by the servo.
   * - Port resets complete without the link clock.
     - I 11
     - The memory test can run with ``rx_clk`` and ``tx_clk`` stopped.
   * - Each collar can invert its expected data (``MBIST_INJECT``).
     - I 11
     - The compare path and the fail reporting can be tested on silicon.
   * - The top reads a header only after it has seen ``in_ready`` high, and starts a message only when
       all seven words are visible.
     - D 3.2, 4.2
     - Otherwise the write-back drifts later after a stall or a gap between beats (section 14).
   * - The window word is formed in cycle 5 and written in cycle 6, and the next window read comes in
       cycle 10 at the earliest.
     - D 3.2
     - No bypass is needed, and the write-back stays within the 8-cycle bound.
   * - Emptying a window clears only its valid bit.
     - D 5
     - Both window macros are written from one data register.
   * - A message cut after its beat 1 still updates the windows and is counted in ``DEDUP_MESSAGES``
       only.
     - I 6.1
     - The write-back precedes beat 5.
   * - A jump of 1,024 or more sequences on a channel is a stated limitation.
     - I 6.1
     - The 11-bit sequence cannot tell it from an old message, and only a memory test clears the
       windows (section 14).
   * - A ``LOG_DATA0`` copy reads the log in a cycle with no log write.
     - I 6.2, D 4.3
     - The log macros are single-port, and the write must go first.
   * - Functional accesses are kept one cycle away from every change of ``bist_enable``, and copies in
       the two cycles after a test return zeros.
     - I 11, D 4.4
     - A macro must not be accessed in the cycle before or after its BIST enable changes.
   * - A memory test start while a test runs is refused.
     - I 11
     - The running test is not cut short, so its fail bits and the cleared memories stay valid.
   * - The single-port macros run March C- in both the port A and the port B pass.
     - D 6
     - All collars follow one command stream.
   * - A held port whose link clock shows no edge for 16 ``clk_core`` cycles is reset by force.
     - I 5.3, D 11
     - The handshake and the memory test need no link clock.
   * - A message whose beat 0 finds fewer than seven free RX FIFO words is discarded, counted in
       ``RX_DISCARDS`` and not credited.
     - I 4.3
     - A beat inserted on the link cannot overwrite committed messages. Only a credit that the link
       added lets the router overrun. Returned, that credit would be spent on a further overrun for as
       long as the RX FIFO stays full, in every later egress stall.
   * - ``rx_credit`` is counted from the third rising edge of ``rx_clk`` after ``rst_n`` rises, the
       fourth when ``rst_n`` rises just before an edge.
     - I 5.1
     - The ``rx_clk`` domain leaves reset through its reset synchronizer.
   * - The TX FIFO holds six words per message.
     - D 4.2
     - link_tx generates the CRC on the way out.
   * - A register request not answered within 31 cycles reads 0.
     - D 4.3
     - A partition that does not answer cannot hold the SPI slave.
   * - While ``servo_enable`` is 0 the integral and the correction are 0 and the average increment
       follows the nominal increment.
     - I 7.5
     - The servo starts from the nominal increment when it is enabled.
   * - The integral saturates at a signed 32-bit value.
     - I 7.5
     - It cannot wind up beyond the range of the correction.
   * - A second that passes while the next second is recomputed gives no pulse.
     - I 7.6
     - ``pps`` stays low during the recomputation after a step or a time load.
   * - Probes go ahead of waiting messages at any message boundary.
     - I 7.1
     - Probes keep their interval under a backlog, and link_tx removes their wait from the round trip.
   * - Probe responses are used from any link and whether or not they are stale.
     - I 7.2
     - The round trip is converted correctly for any residence below 42 s.

14 Model Checking
=================

Two Murphi models check the duplicate drop: ``dedup_protocol`` checks the drop rule and
``dedup_pipeline`` the forwarding pipeline as scheduled in section 3.2. ``make model`` builds both with
rumur, compiles the verifiers and runs them with four threads. It then runs each variant that must fail
and requires its stated error. Both models are cut to the smallest size at which requests collide, as
listed below. The full account is given in Model Checking of the Duplicate Drop.

.. table:: Model sizes and runs

   ==============  =========================================================  =========  =====
   Model           Size                                                       States     Time
   ==============  =========================================================  =========  =====
   dedup_protocol  1 channel, 4-bit sequence, window 2, 3 live sequences      533,536    2 s
   dedup_pipeline  2 channels, 3-bit sequence, window 1, buffer of 9 beats    1,498,363  39 s
   ==============  =========================================================  =========  =====

The pipeline time includes about 30 s for the liveness check.

14.1 Protocol Model
-------------------

``dedup_protocol`` runs the rule of the Interface Specification, section 6.1, against two planes that
lose, duplicate and reorder messages and that can fall silent and resume at any time. It checks that the
first copy of each sequence is forwarded on whichever plane it arrives, that every later copy is
dropped, and that a plane resuming after any number of sequence wraps drops no new sequence. Other
channels, the payload, framing, CRC and ``drop_enable`` are left out.

The rule holds within two bounds, given here at the chip's size: a copy arrives at most 52 sequences
behind the newest sequence of its channel on either plane, and at most 971 ahead. Widening either bound
by one, or removing the other plane's invalidation, gives a counterexample. Beyond the reorder bound, two
copies more than 52 apart are both forwarded, as the interface states. Beyond the gap bound, a jump of
1,024 or more reads as an old message, and up to 1,025 messages are dropped, 972 that read as old and
53 that the window has seen (run interface-figures). A channel silent on both
planes for that long, or a sender that restarts its sequence, reaches this case. It is a stated
limitation (Interface Specification, section 6.1), and only a memory test clears the windows.

14.2 Pipeline Model
-------------------

``dedup_pipeline`` runs one ``clk_core`` cycle per rule, with both window tables, the top's RX FIFO
read and the output buffer, under egress stalls. It checks that no window macro is read and written in
one cycle, that each read sees every earlier write-back, that beats leave whole and in order, that the
write-back falls in cycle 5 and within 8 cycles of the header read, that a header is read in every
8-cycle slot once the egress is ready, and that the pipeline can always drain. The log, the memory test
port, ``drop_enable``, the counters, the payload, the arrival time and the register stage on
``out_ready`` are left out.

The model passes only with the decisions below, which the RTL follows. A variant run without each
shows what it prevents.

.. table:: Decisions of the pipeline model

   ==========================================  ==================================================
   Decision                                    Variant without it
   ==========================================  ==================================================
   header read only while ``in_ready`` is      after a stall the write-back falls after cycle 5,
   high                                        later the longer the stall
   message started only with all seven         beat 1 waits in the FIFO, and the write-back falls
   words visible                               after cycle 7
   output buffer of 9 beats                    the next header is held one cycle, one message per
                                               9 cycles
   next window read at cycle 10 or later       with messages of 2 beats the read meets the
                                               write-back and compares against a stale window
   ==========================================  ==================================================

The model writes back in cycle 5. The RTL forms the word in cycle 5 and writes it in cycle 6, which
still leaves the next read 4 cycles later, so no bypass is needed.

15 Implementation
=================

15.1 Flow Stages
----------------

Each level is built by the OpenROAD flow scripts in the stages below. A stage runs again only when
the content of one of its inputs has changed, and each stage starts from the database of the one
before it.

.. table:: Flow stages of a level

   ============  ======================  ==========================================================
   Stage         Target                  Adds
   ============  ======================  ==========================================================
   synthesis     ``synth-LEVEL``         netlist, partitions as black boxes at the top
   floorplan     ``floorplan-LEVEL``     outline, macros, pads, scan flops, power grid
   placement     ``place-LEVEL``         placement, scan chains stitched by location
   clock tree    ``cts-LEVEL``           trees, hold and setup repair on the built tree
   global route  ``grt-LEVEL``           global routes, repair on their parasitics, antenna diodes
   route         ``route-LEVEL``         detailed routes, filler cells
   final         ``final-LEVEL``         metal fill (partitions), final netlist and GDS
   repairs       ``eco-LEVEL``           repairs on the sign-off command's parasitics (15.4)
   ============  ======================  ==========================================================

Detailed routing and the repairs run on eight threads, every other stage on four. Each partition's
timing view is written from the layout it hands on, one corner per session, with the mean clock
insertion of its registers at the slow corner. ``make signoff`` builds every level in order from a
clean checkout, then runs the sign-off command on each level and the checks of section 15.7.

15.2 Scan
---------

Scan flops replace the plain flops after the floorplan, and the chains are stitched after global
placement by location: the flops of a level are cut into eight horizontal stripes of equal count, each
walked as one chain segment. Chain k enters forwarding's ``scan_in[k]`` from the ``rx_data[k]`` pad,
as the RTL wires it, continues from forwarding's segment into timekeeping's, and leaves timekeeping's
``scan_out[k]`` into the top's own segment, which ends on the top's scan output mux in front of the
``tx_data[k]`` pad. Every hardened pin is therefore wired in the netlist as in the RTL while
``scan_en`` is low. No segment ends on a synchronizer's first stage. The flops inside the glitch-free
memory clock muxes stay out of the chains. Every clock gate takes ``scan_en`` on its test enable.

15.3 Clock Trees
----------------

Trees are built with clusters of at most 8 sinks, 60 um across, and buffers at most 100 um apart,
within the library's fanout limit of 8. The SRAM clock pins are sinks of the same trees as the
registers. After the tree, a clock buffer with more than eight loads, or with a sink slower than
0.15 ns at the slow corner, is cloned on the same input and takes half of the loads, and a clock
gate with such a sink gets a buffer of its own behind it.

The tree builder balances on estimated wires, and its H-tree buffers are moved off the macros by the
legalizer. On the routed layouts of release 1.0 a register left on an inner tree net, the gated
branches and the leaves beside the SRAMs spread ``clk_core`` over 0.58 ns in forwarding and 0.35 ns in
timekeeping at the slow corner. Each level's rising-edge ``clk_core`` sinks (registers, SRAM clock
pins and spare flops) are therefore trimmed twice. Sinks that lie more than a window ahead of the
latest sink get a buffer ahead of them, behind a delay cell where they need more, one group for each
clock net, until they lie in the upper half of the window. The trim runs in the last repairs of
timekeeping and the top with a window of 0.27 ns, on the sign-off command's parasitics of the routed
layout. A buffer always drives the sinks, because a delay cell's own output slowed their clock edge to
368 ps against the 150 ps limit at the typical corner (run spares-1). Falling-edge registers, which
capture half a period later, are left out. Forwarding is not trimmed. Its late leaves made 241 sink
groups on the routed layout, and the last repairs' route did not converge in time. A trim right after
the tree, on estimated wires (``CTS_CLOCK_WINDOW``), gave forwarding's first route 473 violations after
nine rounds and timekeeping 1,395 groups, so it is off at both partitions.

At the top, each partition's clock pin has a trunk of its own from the ``clk_core`` pad, with a
``sg13g2_buf_16`` every 400 um, and the top's own tree moves behind a root buffer. The partitions'
registers then run their views' insertion delay after the pin. After the tree, the top's registers
are measured in operation, with ``test_mode`` and ``scan_en`` held low, because the shift trunks
otherwise put the link domains' registers into the mean. Delay cells go ahead of the top's root until
no partition's registers are later than the top's, then ahead of each trunk's last buffer, and a
buffer with delay cells ahead of it brings the FIFO macros' core-side clock pins to the top's mean,
since the tree builder's macro tree reached them 0.5 ns early. The last repairs measure the top and the
partitions again on the routed layout and delay the top's root or a trunk until each partition's mean
lies within 0.075 ns of the top's.

15.4 Repairs and Wire Parasitics
--------------------------------

The flow's repairs estimate wires with capacitances fitted to the sign-off command's extraction of a
routed forwarding partition over 8,387 nets: 0.132, 0.173, 0.170 and 0.201 fF/um on Metal2 to Metal5
at the typical corner, scaled by 1.12 at the slow corner and 0.88 at the fast one as sign-off scales
them. The platform's own figures put Metal5 at 0.086 fF/um and left nets at 368 fF against a limit of
300 after routing. Slew and capacitance are repaired with a margin of 20% after placement and again
after global route, setup with a margin of 0.10 ns and hold with 0.05 ns. Every SRAM output has a
buffer at the macro's pin edge as its only load, and at the top every partition output has a buffer
just outside the partition's keep-out, so that the partitions' load budget of 15 fF holds and the
top's repairs see the long nets behind it.

The incremental global route after repair stopped on a few gcells of overflow in this OpenROAD
(GRT-0232 after up to 28 minutes, run close-1). Forwarding keeps most of the Metal3 capacity between its
dedup macros, and at forwarding and the top each incremental round is replaced by a whole global
route, while the detailed router keeps every wire that was not destroyed.

Forwarding and the top hand on the layout of a repair stage on their routed database (``make
eco-LEVEL``); timekeeping hands on its flow layout. The layout each level hands on is named in
``flow/flow.mk``. The stage reads the sign-off command's parasitics of the routed layout, repairs slew
and capacitance with margins of 20% and 40%, puts a buffer at every SRAM input whose slew exceeds
0.50 ns, repairs setup and hold, gives every partition input at the top a hold margin of its own with
delay cells at the pin, and routes only the nets whose pins were added, removed or moved. A net that
antenna diodes take over the fanout limit of 8 is then split, up to three rounds. At the top, setup is
repaired below 0.30 ns, hold below 0.10 ns and the partitions' inputs below 0.15 ns, and a second round
has the sign-off command extract the routed layout and repairs hold and the partitions' input margin
again on it, because the first round's repairs leave the nets they touch on the old layout's
parasitics (runs close-3 and close-4).

15.5 Chip Finishing
-------------------

A gate's antenna ratio is measured on the chip's GDS, with the metal and gates inside the partitions
and SRAMs, and a driver or diode protects a gate only from the metal layer that joins it. The routers
of a level see neither, so before each level's global route antenna diodes are placed: at the top
beside each partition input, beside each top gate that a partition drives and beside each FIFO SRAM
input; in each partition beside each gate that an input port drives and beside each SRAM input. An
SRAM input driven by a tie cell gets none, since the tie's own diffusion stands on the net. An SRAM's
diodes are locked in the first two rows of its halo that stand at least 4 um from its pin edge, clear
of the macro's own wells, each on the free site nearest
its pin within 6 um, and the halo's blockage is cut around them; a diode with no such site goes just
outside the halo. Data nets get their diodes after global placement, clock nets before global route.
A repair that puts a buffer between a port or an SRAM and its gate would leave the diode on the old
net, so after the tree's repair, before each legalization of the global route stage and after each
ECO round's repairs the diodes follow their gates: each gate that an input port (at the top, a
partition output) drives, and each partition input pin, that has no diode within 20 um gets one at
its spot, which is then legalized, a diode beside no such gate is removed, and an SRAM diode is joined to the net of the input that it was
placed for, past the repair's buffers. On the routed layout a diode that legalization set farther off
keeps its place, since placing it again would reroute its port's net; only a diode beside a gate that
a repair buffer took off the net is removed there. Where the router's antenna repair finds no site for
a diode in the default search, its diodes are legalized with a wider one, as the flow's other
legalizations are.
In forwarding, each legalization after global route's repairs holds every cell that the repairs left
unchanged, since a whole legalization of its full western column moved cells by 96,149 um in all and
left global route with 5,974 gcells of overflow. Forwarding also keeps a fifth of the corner behind its
pins free during global placement, by soft blockages in upright strips 4 um wide every 20 um west of
the dedup window macros' halo and south of the top of the nominal macro's halo, which are taken away
after it, so that the tree's and the repairs' cells and the diodes find sites near their gates; and
its global routes get antenna jumpers to a higher layer before detailed routing. The SRAM diodes stand
alone in their halo rows, where no filler joins their wells, so after finishing the chip's GDS every gap
narrower than NW.b (0.62 um) between two diode wells of one row in the top cell is closed with NWell. The seal ring
and the density fill are added to the top's GDS by a KLayout script after the flow, and the
partitions' GDS are merged into it.

15.6 Spare Cells and Metal-Only Changes
---------------------------------------

Every level carries clusters of spare cells, so that a logic fix after tape-out can be made in the
metal masks alone. The clusters are placed after global placement and keep that placement in the
final layout. Each cluster fills two adjacent rows with the cells listed below, 20 cells and
255.8 um2 over a width of 41.76 um. Its instances are named ``spare_cNNN_ROLE_K``, where NNN is the
cluster's number in three digits and K counts the cells of a role from 0.

.. table:: Cells of a spare cluster

   =======  ========================  =====  ===================================================
   Role     Cell                      Count  Inputs
   =======  ========================  =====  ===================================================
   tiehi    ``sg13g2_tiehi``          1
   tielo    ``sg13g2_tielo``          3
   nand2    ``sg13g2_nand2_2``        2      tied high
   inv      ``sg13g2_inv_2``          2      tied low
   nor2     ``sg13g2_nor2_2``         2      tied low
   a21oi    ``sg13g2_a21oi_2``        1      tied low
   o21ai    ``sg13g2_o21ai_1``        1      tied low
   mux2     ``sg13g2_mux2_2``         1      tied low
   xor2     ``sg13g2_xor2_1``         1      tied low
   buf      ``sg13g2_buf_4``          1      tied low
   delay    ``sg13g2_dlygate4sd3_1``  2      tied low
   antenna  ``sg13g2_antennanp``      2      tied low
   flop     ``sg13g2_dfrbp_1``        1      ``D`` and ``RESET_B`` tied low, ``CLK`` on the tree
   =======  ========================  =====  ===================================================

Every cluster must hold at least the logic cells, delay cells, antenna diodes and flop of the table,
and tie cells of its own. Each tie cell drives a net named after it, ``spare_cNNN_ROLE_K_net``. The
net reaches at most eight inputs, all of them spare inputs of the same cluster. The high tie holds
the four NAND inputs and each low tie eight of the others. Outputs are left unconnected. The spare
flop rests in reset, so a change that uses it moves ``RESET_B`` as well as ``D``.

The clusters are placed on a regular pattern over the core. Its pitch gives them about 2% of the
level's placed standard-cell area and is at most 250 um. Each point of the pattern takes the nearest
free place for both rows within half a pitch, and points on macros and their halos are skipped. A
further cluster is placed near any free row that is still more than 180 um from every cluster, which
leaves 20 um for legalization. No standard cell may then lie more than 200 um from a cluster,
measured from the cell's centre to the centre of the bounding box of the cluster's cells. Fill and
decap cells are not counted, and the kit has no tap cell.

The spare flop is a sink of its level's ``clk_core`` tree. In a partition the tree starts at the port
``clk_core``, and at the top at the pad's core-side pin ``u_pad_clk_core/p2c``. Only clock buffers,
inverters and delay cells lie between the root and the flop, at the top together with the trunk
buffers and delay cells of section 15.3. A change that uses the flop therefore finds a balanced clock
in place.

Every spare instance and tie net is dont_touch, and the instances are LOCKED, which DEF writes as
FIXED. Legalization, the repairs and the repair stage leave them as placed. The supplies of a
cluster are connected when it is placed, because global connection skips dont_touch cells. The flop
is marked only once its tree is built, since the tree builder leaves out a dont_touch sink.

The hand-off holds a table of the spares of each level, written from the final layout by
``check-spares`` once the level passes it. Its columns are listed below.

.. table:: Spare table of the hand-off

   ===========  =====================================================================
   Column       Content
   ===========  =====================================================================
   instance     instance name
   cell         library cell
   x_um, y_um   placement origin as in DEF, in um
   orientation  orientation as in DEF
   inputs       each input with its net, such as ``A=spare_c000_tielo_0_net``
   drives       the tie net of a tie cell
   ===========  =====================================================================

A metal-only change keeps every layer below Metal1 and may change only the thirteen masks from
Metal1 to TopMetal2. Of these, the project changes the ones that carry signal wires and keeps the
supply grid. The layers of IHP SG13G2 that the chip draws are listed below in stack order.

.. table:: Layers in a metal-only change

   ===========  =============  ====================================================
   Layer        GDS            Change
   ===========  =============  ====================================================
   NWell        31/0           none
   ThickGateOx  44/0           none
   Activ        1/0, 1/22      none, fill included
   GatPoly      5/0, 5/22      none, fill included
   pSD          14/0           none
   SalBlock     28/0           none
   PolyRes      128/0          none
   Cont         6/0            none
   Metal1       8/0, 8/22      fill only, the cells' pins and rails stay
   Via1         19/0           wires of the change
   Metal2       10/0, 10/22    wires of the change and fill
   Via2         29/0           wires of the change
   Metal3       30/0, 30/22    wires of the change and fill
   Via3         49/0           wires of the change
   Metal4       50/0, 50/22    wires of the change and fill
   Via4         66/0           wires of the change
   Metal5       67/0, 67/22    wires of the change and fill
   TopVia1      125/0          none, supply grid
   TopMetal1    126/0, 126/22  none, supply grid
   TopVia2      133/0          none, supply grid
   TopMetal2    134/0, 134/22  none, supply grid and bond pads
   Passiv       9/0            none
   ===========  =============  ====================================================

The change is routed as the flow routes signals, on Metal2 to Metal5 and clocks from Metal3, with
Via1 landing on the cells' Metal1 pins. A spare input is reached by cutting its tie connection in
metal next to the spare's pin and routing the new net to that pin. The spare's output is open and is
routed to its loads. A cell that the change leaves without a function stays in place with its output
cut and its inputs on a tie net, so that no input floats. The Activ and GatPoly fill of the chip's
finishing step is kept from the GDS handed off, and only the metal fill is drawn again.

A change adds no cell, so antenna and hold violations are fixed with metal and spares. A wire that
collects too much charge for the gate it reaches is broken by a layer jump, climbing to a higher
metal next to the gate. Where that is not enough, a spare antenna diode of the nearest cluster is
cut from its tie and joined to the net next to the gate. Hold is fixed with the spare delay cells and
the spare buffer. No repair of the flow runs on a change, because each one inserts cells, its
antenna diodes included.

A change is judged by the sign-off command with a ``[frozen]`` table in the level's configuration
(sign-off command documentation, section frozen). Its start is the level's final database as handed
off. The item ``base_layers`` holds every cell, fill included, to the same master at the same place,
which is what keeps the layers below Metal1 unchanged. The project sets the table as listed below.

.. table:: Frozen items of a metal-only change

   ======  ==============================================================================
   Key     Value
   ======  ==============================================================================
   start   the level's final database as handed off
   keep    ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline``
   layers  ``TopVia1``, ``TopMetal1``, ``TopVia2``, ``TopMetal2``
   except  none
   ======  ==============================================================================

``clock_tree`` keeps the tree's cells, places and sinks, and the pins, pin order and outline keep a
partition's abstract valid at the top. No entry of ``except`` is needed, since the change adds, moves
and removes no cell, spares included, so the figure ``cells_added`` stays at zero and
``nets_rerouted`` gives the size of the change. The function is not frozen. It is proved by the
sign-off command's equivalence check against the changed RTL. ``check-spares`` reports each spare
put to use in a changed layout as an input off its tie net or an output no longer open.

15.7 Checks of the Project
--------------------------

The sign-off command judges the function, timing, layout and power of each level. The targets it
does not measure are held by the project's own scripts below, each a make target with a bad input
that it must reject.

.. table:: Own checks

   =============================  ====================================================================
   Target                         Judges
   =============================  ====================================================================
   ``check-scan``                 each chain traced through all three netlists and shifted in Icarus
                                  with the kit's models: traced and simulated lengths equal, lengths
                                  within 10%, no chain ending on a synchronizer's first stage
   ``check-xcheck``               four-state simulation of the chip from reset, on the RTL and on the
                                  gate-level netlist: no control output unknown for 500 cycles
   ``check-flat-timing``          every mode at both corners in OpenSTA on the linked netlists of all
                                  levels, with each level's parasitics: no negative slack, no
                                  unconstrained endpoint
   ``check-skew``                 clock insertion delay from the pad to the registers and SRAM pins of
                                  each level, and the skew between levels
   ``check-utilization``          cells and macros of all levels against the top's core
   ``check-em``                   DC current of each grid segment, via and supply pad against the
                                  technology LEF's limits
   ``check-ir-sum``               the top's drop plus the worst partition's, at most 3% per rail, and
                                  each level within its own share of section 10
   ``check-pins``                 each pad's side and slot against the interface specification, and
                                  the committed bonding table and pin list against the layout
   ``check-mbist-faults``         a stuck bit planted on each memory's data output in turn: exactly
                                  that memory fails and the other six pass, within 20,000 core cycles,
                                  started at reset and from SPI
   ``check-spares``               the spare clusters of each level against section 15.6: cells, ties,
                                  open outputs, the flop on the clock tree, placement unchanged since
                                  the placement stage, every standard cell but fill and decap within
                                  200 um of a cluster
   ``check-timekeeping-units``    unit benches of the servo, the PPS generator, the announce table and
                                  the probe scheduler: holdover at every ``HOLDOVER_TIMEOUT`` up to
                                  0xFFFF, pulses at the last whole second below 2^64 and at the wrap,
                                  announce and probe timers at their largest values
   ``check-clock-switch``         600 resets, port resets and stopped link clocks at random phases on
                                  the chip's own clock, reset, port and memory test logic: never both
                                  enables of a memory clock switch on, no pulse shorter than 3.757 ns,
                                  the BIST enable only while the switch runs on ``clk_core`` alone
   ``check-antenna-gds``          the chip's GDS with the partitions and SRAMs inside it, on a stricter
                                  copy of the kit's antenna deck in which a driver or diode protects a
                                  gate only from the metal layer that joins it: cumulative metal ratio
                                  at most 200, via ratio at most 20
   ``check-topmetal-space``       the chip's GDS: 5.0 um of space beside a TopMetal2 line wider than
                                  5.0 um over a run of more than 50 um (the kit's TM2.bR)
   =============================  ====================================================================

``check-em`` solves the grid of each level in OpenROAD. Every instance draws the power of the sign-off
run's workload, or a vectorless estimate at the typical corner where no sign-off run has judged the
layout. In the top, each partition draws the power of its own level. The pads' own power is left out,
because Liberty does not split it between VDD and IOVDD and their drivers are supplied from IOVDD. The top
is fed only at its core supply pads, and a partition only where the top's TopMetal2 straps cross its
TopMetal1 pins in the top's routed layout. The current entering at the feed points must equal the
current that the loads draw within 1%, or the check cannot run. The grid is solved with the technology
LEF's sheet and via resistances, not with the flow's signal-extraction values. A stub from a rail into
a cell pin is judged at the rail's width, and a segment inside a macro or partition pin at the pin's
width. Each supply pad carries the larger of the share that the grid's resistances give it and an
even share of the rail current. Because the I/O library states no current rating, a pad is held to the
DC limit of its narrowest supply pin on TopMetal2 at 16 mA/um, which is 65 um or 1,040 mA for a VDD
pad and 70 um or 1,120 mA for a VSS pad. A sign-off run is matched to a layout by the digest of its
database, and each rail's drop is the larger of the check's own solve and the sign-off run's.
