.. ============================================================================
.. interface.rst: pins, messages and registers of Helsingor-BTD
.. ============================================================================

=====================================
Helsingor-BTD Interface Specification
=====================================

1 Device
========

Helsingor-BTD sits beside a SpaceFibre payload router. The router sends it every broadcast message on an
ingress link, and the chip returns the messages it forwards on an egress link. On the way, the chip drops
the copy of each message that arrives over the redundant network, logs every forwarded message with its
arrival time, corrects and restamps time messages, and measures the delay of the router's links with
probes. It keeps a local time disciplined to the selected grandmaster and drives a PPS output.

Everything a board or a testbench can see is given here: the pins, the message formats, the link
protocols, the SPI frame, the registers, the resets and the memory test. Figures that verification needs
are stated once, in the section where they belong.

2 Pins
======

The chip has 50 signal pins. Inputs are sampled and outputs launched on the rising edge of the clock
named in the table.

.. table:: Signal pins

   ==============  ===  =====  ============  ====================================================
   Pin             Dir  Side   Clock         Function
   ==============  ===  =====  ============  ====================================================
   rx_clk          in   west                 ingress link clock, 100 MHz
   rx_data[15:0]   in   west   rx_clk        ingress beat
   rx_valid        in   west   rx_clk        ingress beat valid
   rx_credit       in   west   rx_clk        one egress credit from the router per cycle high
   tx_clk_in       in   east                 egress link clock, 100 MHz
   tx_clk_out      out  east                 forwarded egress clock
   tx_data[15:0]   out  east   tx_clk_out    egress beat
   tx_valid        out  east   tx_clk_out    egress beat valid
   tx_credit       out  east   tx_clk_out    one ingress credit to the router per cycle high
   clk_core        in   south                core clock, 133 MHz
   rst_n           in   south  async         chip reset, active low
   spi_sclk        in   south                SPI clock, 25 MHz at most, mode 0
   spi_cs_n        in   south  spi_sclk      SPI chip select, active low
   spi_mosi        in   south  spi_sclk      SPI data in
   spi_miso        out  south  spi_sclk      SPI data out
   pps             out  south  clk_core      pulse per second
   holdover        out  south  clk_core      high while the time runs without a grandmaster
   irq             out  south  clk_core      interrupt request, active high, level
   test_mode       in   north  static        0 in operation
   scan_en         in   north  static        0 in operation
   ==============  ===  =====  ============  ====================================================

The pad order within each side is listed below, from bottom to top on the west and east and from left to
right on the south and north. The unused slots have no bond pad.

.. table:: Pad order by side

   =====  ============================================================================================
   Side   Pads
   =====  ============================================================================================
   west   IOVDD, rx_credit, rx_valid, rx_data[0] to [7], VDD, rx_clk, VSS, rx_data[8] to [15], IOVSS,
          IOVDD
   east   IOVDD, tx_credit, tx_valid, tx_data[0] to [7], VDD, tx_clk_in, tx_clk_out, VSS,
          tx_data[8] to [15], IOVSS
   south  VSS, IOVSS, spi_sclk, spi_cs_n, spi_mosi, spi_miso, VDD, clk_core, VSS, rst_n, VDD, pps,
          holdover, irq, IOVDD, IOVSS
   north  VDD, VSS, IOVDD, IOVSS, unused, VDD, VSS, test_mode, scan_en, VDD, VSS, unused, IOVDD,
          IOVSS, VDD, VSS
   =====  ============================================================================================

The four clocks are mutually asynchronous. ``tx_clk_out`` is ``tx_clk_in`` passed through the chip, and
the egress outputs change after its rising edge, so the router samples them on the next rising edge of
``tx_clk_out``. Output timing is given in the Design Specification, section 8.

3 Messages
==========

3.1 Format
----------

A message is seven 16-bit beats. Beat 6 holds a CRC-16 over beats 0 to 5.

.. table:: Beats of a message

   ====  ========  ========================================================
   Beat  Bits      Field
   ====  ========  ========================================================
   0     15:8      channel
   0     7:0       type
   1     15:12     link (source link on ingress, destination on egress)
   1     11        plane (0 nominal, 1 redundant)
   1     10:0      sequence
   2     15:0      payload bits 15:0
   3     15:0      payload bits 31:16
   4     15:0      payload bits 47:32
   5     15:0      payload bits 63:48
   6     15:0      CRC-16
   ====  ========  ========================================================

The CRC is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, no reflection and no final XOR,
taken over beats 0 to 5 with bit 15 of each beat first. For example, the beats 0x0501, 0x1005, 0x0000,
0x0000, 0x0000, 0x0000 have the CRC 0xB14B.

3.2 Types
---------

.. table:: Message types

   ======  ===============  ======================================================================
   Type    Name             Payload
   ======  ===============  ======================================================================
   0x01    TIME             origin time in nanoseconds, 64 bits
   0x02    ANNOUNCE         bits 31:0 identity, 39:32 accuracy, 47:40 class, 55:48 priority,
                            63:56 zero
   0x03    PROBE            departure time in nanoseconds, 64 bits (sent by the chip)
   0x04    PROBE_RESPONSE   bits 47:0 the probe's departure time, bits 63:48 turnaround in ns
   other   data             forwarded unchanged
   ======  ===============  ======================================================================

A TIME message on ingress carries the grandmaster's time when it left the source link. A PROBE that
arrives on ingress is forwarded like data, and its payload is corrected on egress like that of the chip's
own probes.

4 Ingress Link
==============

4.1 Beats and framing
---------------------

A beat is a rising edge of ``rx_clk`` with ``rx_valid`` high. Beats of a message may be separated by idle
cycles. The chip counts beats from ``rst_n`` in groups of seven and takes the first beat after ``rst_n``
as beat 0 of a message, because the router holds no credit until the chip issues them.

While the framing is locked, the seventh beat of each group is checked as the CRC of the six before it.
A message with a good CRC is committed to the RX FIFO. A message with a bad CRC is discarded. After two
consecutive bad CRCs the framing hunts: the CRC is checked over the last seven beats at every beat, and
the framing locks again after two good CRCs exactly seven beats apart. The next beat is then taken as
beat 0. Nothing is committed while hunting, and the message that completes the lock is discarded too.
One bad message therefore costs only that message, and a slip of the beat alignment costs the messages
received until the lock.

4.2 Arrival time
----------------

The chip counts ``rx_clk`` cycles from ``rst_n`` in 32 bits and stores the count at beat 0 with the
message. When the message leaves the RX FIFO, its residence in ``rx_clk`` cycles is converted into an
arrival time in the chip's time base (section 8). The arrival time of a message is the chip's time at the
``rx_clk`` edge that sampled beat 0, within 25 ns when ``rx_clk`` runs at 100 MHz. The conversion takes a
cycle as exactly 10 ns, so each 100 ppm of frequency error adds 1 ns per 10 us of residence. The count
has 32 bits, so a residence up to 42 s is converted without wrapping.

A message whose residence exceeds ``STALE_LIMIT`` times 1,024 ``rx_clk`` cycles is stale. A stale TIME
message is dropped by timekeeping and counted (section 7.4). Other stale messages are handled as usual (section 7.1).

4.3 Ingress credits
-------------------

The chip returns one ingress credit for each ``tx_clk_out`` cycle with ``tx_credit`` high. A credit
stands for one message. The router's credit count is zero after ``rst_n``. The chip returns 36 credits
once the memory test after ``rst_n`` has ended and the ingress port is not held in reset. From then on it
returns one credit for each message that leaves the RX FIFO, for each message with a bad CRC, for every
seven beats received while hunting or while the ingress port is held in reset, and for each message
flushed from the RX FIFO by an ingress port reset. Credits owed are held while the ingress port is in
reset or a memory test runs, and returned afterwards. No reset but ``rst_n`` loses or doubles a credit, so
once the router stops sending and the messages have drained, its count is 36 again. A beat lost or
inserted on the link can move that count by one. A count of 35 loses no message. A count of 37 lasts
until the RX FIFO is next full, when the message sent on the extra credit is an overrun, so the excess
costs at most one message and the count is 36 again.

A message whose beat 0 arrives while the RX FIFO has fewer than seven free words is an overrun. It is
discarded and counted in ``RX_DISCARDS`` whatever its CRC, and no credit is returned for it. A router
that keeps to its credits never causes an overrun. ``STATUS.credits_ready`` is set when the ingress port
first runs after ``rst_n``, in the cycle in which the 36 credits become owed, and it stays 1 until the next
``rst_n``. The credits leave on ``tx_credit`` afterwards, one per ``tx_clk_out`` cycle.

Received messages are credited and counted as listed below.

.. table:: Credits and counts of received messages

   ==========================================  ==========================  ============================
   Event                                       Credit                      Counted in
   ==========================================  ==========================  ============================
   message with a good CRC                     when it leaves the RX FIFO  ``RX_MESSAGES``
   message with a bad CRC                      at once                     ``RX_DISCARDS``
   seven beats received while hunting          one                         ``RX_DISCARDS``
   message received while the port is in       one                         ``RX_DISCARDS``
   reset
   overrun                                     none                        ``RX_DISCARDS``
   message flushed by an ingress port reset    one                         ``RX_MESSAGES`` at its commit
                                                                           only
   ==========================================  ==========================  ============================

4.4 Ingress port reset
----------------------

Writing 1 to ``CONTROL.rx_reset`` holds the ingress port in reset. ``STATUS.rx_in_reset`` rises when both
sides of the RX FIFO have been reset. The message the core is reading at that moment is cut (section 6.1
gives its outcome), and it is credited together with the messages still in the FIFO when they are
flushed. While the port is in reset, beats are counted for framing and credits but nothing is written.
Writing 0 releases the port. ``STATUS.rx_in_reset`` then falls, and the first message whose beat 0
arrives after that is the first one written. A message whose beat 0 arrives up to four ``clk_core`` cycles
before the status falls can be written too. The framing state is not changed by a port reset.

5 Egress Link
=============

5.1 Sending
-----------

A message leaves as seven beats in seven consecutive ``tx_clk_out`` cycles with ``tx_valid`` high. Between
messages ``tx_valid`` and ``tx_data`` are 0. The chip generates the CRC. Each message needs one egress
credit, taken at beat 0. Each ``rx_clk`` edge with ``rx_credit`` high gives one credit. The chip's credit
count is zero after ``rst_n`` and is changed by nothing but ``rst_n``, credits and sent messages.
The count has 16 bits, so at most 65,535 credits may be outstanding. ``rx_credit`` is counted from the
third rising edge of ``rx_clk`` after ``rst_n`` rises (the fourth when ``rst_n`` rises just before an
edge), and a credit given on an earlier edge is lost.

5.2 Residence correction
------------------------

For a TIME or PROBE message, the chip adds the message's residence in the TX FIFO to the payload time as
it leaves, so that the payload holds the chip's time at the ``tx_clk`` edge that launches beat 0, within
25 ns when ``tx_clk_in`` runs at 100 MHz (section 7.4 says how that time is stamped). The residence is
counted in ``tx_clk`` cycles of exactly 10 ns.

5.3 Egress port reset
---------------------

Writing 1 to ``CONTROL.tx_reset`` holds the egress port in reset. The message on the wire is finished
while ``tx_clk_in`` runs, then the TX FIFO is flushed and ``STATUS.tx_in_reset`` rises. A message that
starts up to 5 ``clk_core`` and 6 ``tx_clk`` cycles after the thirty-second edge of the write is still
sent whole. Flushed messages
are lost, and the egress credits held by the chip are kept. While the port is in reset nothing is sent,
and the core's stream to the TX FIFO is stalled. After release, the TX FIFO accepts messages from their
first beat, so a message that was cut by the reset on the core side is discarded whole.

Both port resets complete without their link clock, and a message cut by a stopped clock is not resumed.
A held port whose link clock shows no edge for 16 ``clk_core`` cycles is reset without that clock. After
release, ``STATUS.rx_in_reset`` or ``STATUS.tx_in_reset`` stays 1 until the port's link clock runs.

6 Forwarding
============

6.1 Duplicate drop
------------------

Every message passes the duplicate drop, whatever its type. For each channel and plane the chip keeps a
window: a valid flag, the head (highest sequence recorded on that plane) and one seen bit for each of the
52 sequences below the head. Sequence differences are taken modulo 2,048 as signed values from -1,024 to
1,023. For a message on channel c, plane p and sequence s, with q the other plane, d_own = s - head(p)
and d_other = s - head(q).

A plane x has seen s when its window is valid and its difference d is 0, or d lies from -52 to -1 and
seen bit -d-1 is set. The message is dropped when plane p or plane q has seen s, or when p's window is
valid and d_own < -52. Otherwise it is forwarded.

Plane p's window records s whatever the verdict.

.. table:: Window update of the arriving plane

   ======================  ===================================================================
   Case                    Update
   ======================  ===================================================================
   window not valid        valid, head = s, seen bits 0
   d_own > 0               seen bits shifted up by d_own, old head at bit d_own-1, head = s
   d_own = 0               none
   -52 <= d_own <= -1      seen bit -d_own-1 set
   d_own < -52             none
   ======================  ===================================================================

When plane q's window is valid and d_other > 52, q's window is made empty in the same update, so a plane
that falls silent cannot drop new messages after the sequence wraps. Copies of one sequence that arrive
more than 52 sequences apart are therefore both forwarded. ``DEDUP_CONTROL.drop_enable`` at 0 forwards
every message while the windows are still updated.

Each sequence is forwarded exactly once when every copy arrives no more than 52 sequences behind and no
more than 971 ahead of the newest sequence of its channel on either plane. A channel whose sequence moves
on by 1,024 or more while it is silent on both planes, or whose sender restarts its sequence, breaks the
second bound. Its next message can then read as an old one, and it and the messages that follow are
dropped until the sequence passes the old head. Behind a full window, with the messages in order, that is
up to 1,025 messages: 972 that read as old and 53 that the window has seen. Only a memory test clears the
windows sooner.

The duplicate drop takes one message per eight ``clk_core`` cycles (16.6 million messages a second),
above the 14.3 million that the ingress link can deliver. Its verdict is written back within eight
cycles of the header's read from the RX FIFO. ``DEDUP_MESSAGES`` counts messages and ``DEDUP_CYCLES``
counts cycles in which a message is in the unit or waiting for it, so their ratio is the cycles spent per
message under load. A message is counted in ``DEDUP_MESSAGES`` when its window is written back, and in
``ACCEPTED`` or ``DROPPED`` when its beat 5 arrives. A cycle is counted in ``DEDUP_CYCLES`` while a header
has reached the input register of forwarding within the last eight cycles, or while a message is being
received, assembled, or held or sent in the output buffer.

The write-back comes before beat 5, so a message cut by an ingress port reset (section 4.4) ends as
listed below.

.. table:: Outcome of a cut message in forwarding

   ============================  =========  ==================  =================  ==============
   Cut                           Windows    Forwarded, logged   ACCEPTED, DROPPED  DEDUP_MESSAGES
   ============================  =========  ==================  =================  ==============
   before beat 1 arrives         unchanged  no                  not counted        not counted
   after beat 1, before beat 5   updated    no                  not counted        counted
   ============================  =========  ==================  =================  ==============

A cut message stays open in the assembly until the next header arrives, so ``DEDUP_CYCLES`` counts every
cycle until then.

6.2 Log
-------

Every message that the duplicate drop forwards is written to a log of 256 entries, PROBE_RESPONSE and
stale TIME messages included, in order, at ``LOG_WRITE_INDEX``, which then advances by one modulo 256. An entry holds beats 0 to 5 and bits 31:0 of the arrival time.
``LOG_COUNT`` counts entries written, modulo 2^16. Logging stops while ``DEDUP_CONTROL.log_enable`` is 0.

An entry is read by writing its index to ``LOG_SELECT`` and then reading ``LOG_DATA0`` to ``LOG_DATA7``.
Reading ``LOG_DATA0`` copies the whole selected entry into a holding register, and the other seven words
are read from that copy. When a log write and the copy fall in one cycle on the same entry, the write
goes first and the copy holds the new message.

7 Timekeeping
=============

7.1 Messages
------------

.. table:: Handling by type

   ===============  =================================================================================
   Type             Handling
   ===============  =================================================================================
   data             forwarded unchanged
   PROBE            forwarded, with the TX FIFO residence added to its payload as section 5.2 states
   ANNOUNCE         offered to the grandmaster table and forwarded unchanged
   TIME             used by the servo when it comes from the selected grandmaster's link; forwarded
                    as one restamped copy for each link set in ``TIME_DESTINATIONS``; dropped when stale
   PROBE_RESPONSE   used as a link-delay sample; not forwarded
   ===============  =================================================================================

Messages leave in the order in which they arrived, with the chip's own probes placed between them. A
probe that is due goes ahead of the waiting messages at the next message boundary, which can fall between
two copies of one TIME message.

7.2 Link delay
--------------

When a link's bit in ``PROBE_ENABLE`` is set, the chip sends probes to it. Every ``PROBE_INTERVAL`` ticks
(a tick is 128 ``clk_core`` cycles) it sends one PROBE to the next enabled link in increasing order, with
channel ``PROBE_CHANNEL``, the destination in the link field, plane 0 and a sequence that counts probes.
The payload holds the departure time (section 5.2).

One 11-bit sequence counts the probes to all links, from 0 after ``rst_n``. The first probe goes to the
lowest enabled link. ``PROBE_INTERVAL`` 0 acts as 1. A probe that is still waiting when the next interval
ends is not doubled.

A PROBE_RESPONSE from link L gives a round trip rtt = (arrival time - echoed departure time) modulo 2^48,
less the turnaround. A sample outside 0 to 2^32 - 1 is discarded and counted in ``SAMPLE_DISCARDS``. The
chip keeps the last 16 samples of each link. Once a link has 16 samples, its filtered delay is the sum of
the 16 samples divided by 32 (rounded down), which is half the mean round trip. Before that it is zero.
The one-way delay of link L is its filtered delay plus its signed ``LINK_ASYMMETRY``. A memory test
clears every link's samples.

A response is used whatever link it comes from, whether or not that link's bit in ``PROBE_ENABLE`` is
set, and whether or not it is stale. Responses that arrive during a memory test are dropped.
``LINK_DELAY`` and ``LINK_DELAY_H`` read the low 32 bits of the one-way delay, so a negative delay reads
modulo 2^32.

7.3 Grandmaster selection
-------------------------

The grandmaster table has four entries. Their number is the parameter ``CANDIDATES`` of timekeeping,
which accepts 4 to 12 (Design Specification, section 12). An ANNOUNCE whose identity is in the table
updates that entry's priority, class, accuracy and link and restarts its age. Otherwise it takes the
free entry with the lowest index, or is dropped and counted in ``ANNOUNCE_DROPS`` when none is free. Every
tick each entry's age rises by one, and an entry older than ``ANNOUNCE_TIMEOUT`` ticks is freed. The
selected grandmaster is the valid entry with the lowest value of priority, class, accuracy and identity,
compared in that order. When the selected entry times out, the next best takes over within 16 cycles
while ``gm_valid`` stays 1 and ``holdover`` does not rise, which is the failover from the nominal source to
the redundant one.

With no grandmaster selected, ``GM_IDENTITY``, ``GM_IDENTITY_H`` and ``GM_STATUS`` read 0. ``gm_change``
is raised whenever the selected identity or ``gm_valid`` changes.

7.4 Time messages
-----------------

For a TIME message from link L with origin time T and arrival time A, the corrected origin is T plus the
one-way delay of L. When L is the selected grandmaster's link and the message is not stale, the servo
takes the offset (T + delay(L)) - A.

Each restamped copy for a destination link d has beat 0 unchanged, beat 1 with d in the link field and
the original plane and sequence, and the payload (T + delay(L)) + (S - A), where S is the chip's time when
the copy's beat 0 is accepted by the TX FIFO. The TX FIFO accepts a beat 0 only when it has room for the
whole message, so S is taken at a fixed distance from the FIFO write, and the link adds the residence
from there (section 5.2). The payload on the wire is thus the grandmaster's time at departure, within
50 ns, the sum of the arrival and departure tolerances of sections 4.2 and 5.2. ``TIME_DESTINATIONS`` is
read once, when the TIME message enters the output stage, before its first copy waits for room in the TX
FIFO, and the copies leave in increasing link order.

7.5 Servo and time
------------------

The chip's time is a 96-bit count: 64 bits of nanoseconds and 32 fraction bits. It adds an increment of
8 integer and 32 fraction bits in every ``clk_core`` cycle. After ``rst_n`` the time is zero and the
increment is the nominal increment in ``NOMINAL_INC0`` to ``NOMINAL_INC2`` (0x7_84CF_E134, 7.518797 ns).
Each of ``NOMINAL_INC0`` to ``NOMINAL_INC2`` takes effect alone, after its write, so between the writes
the increment combines old and new parts.

With ``TK_CONTROL.servo_enable`` set, each offset sample X, the difference (T + delay(L)) - A taken
modulo 2^64 as a signed value and saturated to a signed 32-bit value, is applied as follows.

- When the magnitude of X is at least ``STEP_THRESHOLD`` nanoseconds, the time steps by X in one cycle
  and the PPS schedule is recomputed. The integral and the correction are left unchanged.
- Otherwise the integral adds X times ``SERVO_KI`` and saturates at a signed 32-bit value, the
  correction becomes X times ``SERVO_KP`` plus the integral, saturated to a signed 32-bit value, and the
  increment becomes the nominal increment plus the correction, in units of 2^-32 ns.
- After each sample, a step included, the average increment moves by one 256th of the difference to the
  increment in use, rounded toward minus infinity. It starts at the nominal increment after ``rst_n``.

While ``servo_enable`` is 0, the integral and the correction are 0, no step is taken, and the average
increment follows the nominal increment. Samples still update ``OFFSET`` and end holdover.

``holdover`` rises when no grandmaster is selected, or when the last offset sample is more than
``HOLDOVER_TIMEOUT`` ticks old. In holdover the increment is the average increment. Only the next offset
sample ends holdover, so a grandmaster selected again does not end it by itself. From the sample that
ends holdover until its new correction applies, 12 cycles later, the increment is the nominal increment
plus the previous correction. ``holdover`` is high after ``rst_n``.

Writing ``TIME_SET0`` to ``TIME_SET3`` and then 1 to ``TK_CONTROL.time_load`` sets the nanoseconds to
that value and the fraction to zero. The same write sets ``servo_enable`` from bit 0. Reading ``TIME0``
copies the 64-bit nanoseconds to a holding register that ``TIME1`` to ``TIME3`` read.

7.6 PPS
-------

``pps`` rises within two ``clk_core`` cycles after the nanosecond count reaches a whole multiple of 10^9,
and stays high for ``PPS_WIDTH`` times 1,024 ns. ``PPS_WIDTH`` must be at least 1. 0 gives a
pulse of one ``clk_core`` cycle, which a board sampling at 50 MHz or less can miss. The wrap of the count from 2^64 - 1 to zero gives a pulse, since zero is a whole multiple of 10^9. The
time of zero after ``rst_n`` gives none, so the first pulse after ``rst_n`` is at 1 s. After a step or a
time load the next whole second is recomputed within 80 cycles, during which ``pps`` stays low. A whole
second that passes during the recomputation gives no pulse.

8 Time Base of the Arrival Time
===============================

The arrival time and every stamp use the chip's time described in section 7.5. The rx_clk cycle is taken
as 10 ns in the residence conversion.

9 SPI
=====

The SPI slave works in mode 0 (clock idle low, data sampled on the rising edge). A frame is 32 bits while
``spi_cs_n`` is low, most significant bit first.

.. table:: SPI frame

   ======  =====================================================
   Bits    Field
   ======  =====================================================
   31      1 write, 0 read
   30:24   register address
   23:16   ignored
   15:0    write data (MOSI) or read data (MISO)
   ======  =====================================================

The slave samples MOSI on every rising edge. On a read it launches read data bit 15 on the sixteenth
rising edge and one bit on each of the next fifteen edges, so the master samples bit 15 at the
seventeenth edge and bit 0 at the thirty-second, each one period after its launch. ``spi_miso`` is 0
otherwise. A read is requested at the eighth edge and taken at least 200 ns before the sixteenth edge. A
read frame that ends after the eighth edge therefore still reads the register, including the copy that a
read of ``TIME0``, ``DEDUP_MESSAGES`` or ``LOG_DATA0`` makes. A read whose data has not reached the
``spi_sclk`` domain by the sixteenth edge gives 0. A write takes effect after the thirty-second edge, and
a write frame that ends earlier is ignored. Between frames ``spi_cs_n`` must be high for at least one
``spi_sclk`` period. Raising ``spi_cs_n`` clears only the bit count and the shift register, so a finished
write still takes effect and ``spi_miso`` is 0 between frames. Reading or writing an unused address
returns 0 and changes nothing.

10 Registers
============

Registers are 16 bits wide. The top register bank holds addresses 0x00 to 0x1F, forwarding 0x20 to 0x3F
and timekeeping 0x40 to 0x7F. Access types: RW read and write, RO read only, W1C write 1 to clear, WO
write only (reads 0). Bits not listed read 0. A counter wraps at 2^16.

.. table:: Top registers

   ======  =================  ====  ==========  =========================================================
   Addr    Name               Type  Reset       Bits
   ======  =================  ====  ==========  =========================================================
   0x00    ID                 RO    0x4B31      chip identifier
   0x01    CONTROL            RW    0x0000      0 rx_reset, 1 tx_reset, 4 mbist_start (WO)
   0x02    STATUS             RO    0x000B      0 rx_in_reset, 1 tx_in_reset, 2 credits_ready, 3 rx_locked
   0x03    MBIST_STATUS       RO    0x0200      6:0 fail per memory, 8 done, 9 busy, 10 refused
   0x04    MBIST_CYCLES       RO    0x0000      cycles of the last memory test
   0x05    MBIST_INJECT       RW    0x0000      6:0 invert the compare of these memories' collars
   0x06    IRQ_STATUS         W1C   0x0000      0 mbist_done, 1 mbist_fail, 2 mbist_refused, 3 rx_discard
                                                  (raised with every count of RX_DISCARDS)
   0x07    IRQ_ENABLE         RW    0x0000      same bits as IRQ_STATUS
   0x08    RX_MESSAGES        RO    0x0000      messages committed to the RX FIFO
   0x09    RX_DISCARDS        RO    0x0000      messages discarded (section 4.3)
   0x0A    TX_MESSAGES        RO    0x0000      messages whose beat 0 was sent, one cut by a stopped
                                                  tx_clk included
   0x0B    STALE_LIMIT        RW    0x0400      residence limit in units of 1,024 rx_clk cycles
   ======  =================  ====  ==========  =========================================================

Memory numbers for ``MBIST_STATUS`` and ``MBIST_INJECT``: 0 RX FIFO, 1 TX FIFO, 2 window nominal,
3 window redundant, 4 log low, 5 log high, 6 delay samples.

.. table:: Forwarding registers

   ==========  ================  ====  ======  ===========================================================
   Addr        Name              Type  Reset   Bits
   ==========  ================  ====  ======  ===========================================================
   0x20        DEDUP_CONTROL     RW    0x0003  0 drop_enable, 1 log_enable, 4 counter_clear (WO)
   0x21        ACCEPTED          RO    0       messages forwarded
   0x22        DROPPED           RO    0       messages dropped
   0x23        DEDUP_MESSAGES    RO    0       messages taken by the duplicate drop, bits 15:0
   0x24        DEDUP_MESSAGES_H  RO    none    bits 31:16
   0x25        DEDUP_CYCLES      RO    none    busy cycles, bits 15:0
   0x26        DEDUP_CYCLES_H    RO    none    bits 31:16
   0x28        LOG_WRITE_INDEX   RO    0       7:0 next entry to write
   0x29        LOG_COUNT         RO    0       entries written
   0x2A        LOG_SELECT        RW    0       7:0 entry to read
   0x30-0x37   LOG_DATA0-7       RO    none    beats 0 to 5, arrival time bits 15:0 and 31:16
   ==========  ================  ====  ======  ===========================================================

Reading ``DEDUP_MESSAGES`` returns bits 15:0 of the message count and, in the same cycle, copies its
bits 31:16 and the whole cycle count into holding registers, which ``DEDUP_MESSAGES_H``,
``DEDUP_CYCLES`` and ``DEDUP_CYCLES_H`` then read. Writing ``counter_clear`` zeroes ACCEPTED, DROPPED and
both 32-bit counters. The holding registers keep their values until the next read of
``DEDUP_MESSAGES``. They have no reset, and neither has the copy of the log entry that ``LOG_DATA1`` to
``LOG_DATA7`` read (section 6.2), so these registers are undefined until the first read of
``DEDUP_MESSAGES`` or ``LOG_DATA0``.

.. table:: Timekeeping registers

   ======  ==================  ====  ===========  =========================================================
   Addr    Name                Type  Reset        Bits
   ======  ==================  ====  ===========  =========================================================
   0x40    TK_CONTROL          RW    0x0000       0 servo_enable, 1 time_load (WO)
   0x41    TK_STATUS           RO    0x0001       0 holdover, 1 gm_valid, 2 pps
   0x42    TK_IRQ_STATUS       W1C   0x0000       0 gm_change, 1 holdover_enter, 2 holdover_exit,
                                                  3 stale_time, 4 pps
   0x43    TK_IRQ_ENABLE       RW    0x0000       same bits as TK_IRQ_STATUS
   0x44    TIME0               RO    0            nanoseconds 15:0 (reading copies all 64 bits)
   0x45    TIME1               RO    0            nanoseconds 31:16 of the copy
   0x46    TIME2               RO    0            nanoseconds 47:32 of the copy
   0x47    TIME3               RO    0            nanoseconds 63:48 of the copy
   0x48    TIME_SET0           RW    0            value for time_load, bits 15:0
   0x49    TIME_SET1           RW    0            bits 31:16
   0x4A    TIME_SET2           RW    0            bits 47:32
   0x4B    TIME_SET3           RW    0            bits 63:48
   0x4C    NOMINAL_INC0        RW    0xE134       increment fraction bits 15:0
   0x4D    NOMINAL_INC1        RW    0x84CF       increment fraction bits 31:16
   0x4E    NOMINAL_INC2        RW    0x0007       7:0 increment nanoseconds
   0x4F    SERVO_KP            RW    0x0400       proportional gain
   0x50    SERVO_KI            RW    0x0010       integral gain
   0x51    STEP_THRESHOLD      RW    0x2710       step threshold in ns
   0x52    HOLDOVER_TIMEOUT    RW    0x0400       ticks
   0x53    ANNOUNCE_TIMEOUT    RW    0x0800       ticks
   0x54    PROBE_ENABLE        RW    0x0000       one bit per link
   0x55    PROBE_INTERVAL      RW    0x0100       ticks between probes
   0x56    PROBE_CHANNEL       RW    0x00FF       7:0 channel of probes
   0x57    TIME_DESTINATIONS   RW    0x0000       one bit per destination link
   0x58    LINK_SELECT         RW    0            3:0 link for the next four registers
   0x59    LINK_DELAY          RO    0            one-way delay of the selected link in ns, bits 15:0
   0x5A    LINK_DELAY_H        RO    0            bits 31:16
   0x5B    LINK_ASYMMETRY      RW    0            signed ns added to the selected link's delay
   0x5C    LINK_SAMPLES        RO    0            4:0 samples held for the selected link (0 to 16)
   0x5D    GM_IDENTITY         RO    0            selected identity, bits 15:0
   0x5E    GM_IDENTITY_H       RO    0            bits 31:16
   0x5F    GM_STATUS           RO    0            3:0 link, 15 valid
   0x60    OFFSET              RO    0            last offset sample, bits 15:0
   0x61    OFFSET_H            RO    0            bits 31:16
   0x62    STALE_COUNT         RO    0            stale TIME messages dropped
   0x63    PPS_WIDTH           RW    0x0064       pulse width in units of 1,024 ns, at least 1
   0x64    SAMPLE_DISCARDS     RO    0            probe responses discarded
   0x65    ANNOUNCE_DROPS      RO    0            announces dropped with the table full
   ======  ==================  ====  ===========  =========================================================

``LINK_DELAY`` and ``LINK_DELAY_H``, ``GM_IDENTITY`` and ``GM_IDENTITY_H``, and ``OFFSET`` and
``OFFSET_H`` are read independently, so a change between the two reads gives halves of two values. Read
the high half, the low half and the high half again, and repeat if the high halves differ.

``irq`` is high while any bit of ``IRQ_STATUS`` or ``TK_IRQ_STATUS`` is set together with its enable
bit. It is driven from a register, one ``clk_core`` cycle after the bits of ``IRQ_STATUS`` and two
cycles after those of ``TK_IRQ_STATUS``. An event that falls in the same cycle as a write of 1 to its
status bit leaves the bit set.

11 Memory Test
==============

A March C- test runs on all seven memories in parallel: up (w0); up (r0, w1); up (r1, w0); down (r0,
w1); down (r1, w0); up (r0). A two-port memory is tested first through port A and then through port B,
so the test after ``rst_n`` takes 5,152 to 5,172 ``clk_core`` cycles, depending on the link clocks
(``check-clock-switch``, run faults-1), and any test at most 20,000. Every memory holds zeros afterwards,
which empties every dedup window, the log and the link-delay samples. ``LOG_WRITE_INDEX`` and ``LOG_COUNT`` are cleared when the march ends, before ``done`` is set.
``MBIST_STATUS`` gives a fail bit per memory, ``done`` when the test has ended and ``busy`` while it
runs, and ``MBIST_CYCLES`` its length. ``mbist_done`` is raised at the end of every test, the one after
``rst_n`` included, and ``mbist_fail`` with it when a fail bit is set.

The test runs after every ``rst_n``. A write of 1 to ``CONTROL.mbist_start`` starts it when both
``STATUS.rx_in_reset`` and ``STATUS.tx_in_reset`` are 1 and no test runs. Otherwise it is refused:
``refused`` is set, ``mbist_refused`` is raised and the test state is not changed otherwise. A start
clears ``done``, ``refused`` and the fail bits. The write that sets ``mbist_start`` also sets
``rx_reset`` and ``tx_reset`` from bits 0 and 1, so a start that keeps both ports held is written as
0x0013. A port reset never starts the test. The test does not need ``rx_clk`` or ``tx_clk`` to run.
``MBIST_INJECT`` inverts the expected data in the chosen memories' collars, so those memories report a
fail, which tests the compare path. Register reads of ``LOG_DATA0`` during a test and in the two
``clk_core`` cycles after it copy zeros.

12 Resets
=========

.. table:: Outcome of each reset

   ==================  ===========================================================================
   Reset               Outcome
   ==================  ===========================================================================
   rst_n               every register and counter at its reset value, the time at zero, framing
                       at beat 0, both credit counts at zero; then the memory test and 36 ingress
                       credits
   ingress port reset  section 4.4; egress, credits held, registers and time unchanged
   egress port reset   section 5.3; ingress, credits held, registers and time unchanged
   spi_cs_n high       SPI bit count and shift register only
   ==================  ===========================================================================

``rst_n`` may be asserted at any time and is released while ``spi_cs_n`` is high. An SPI frame may
start in the first ``spi_sclk`` cycle after ``rst_n`` rises, and a frame started right after a port
reset's release sees the port running once ``STATUS`` shows it.

13 Test Mode
============

With ``test_mode`` high, every clock domain is clocked from ``clk_core``, the reset synchronizers pass
``rst_n`` straight through and the clock gates are held open while ``scan_en`` is high. Eight scan chains
enter on ``rx_data[7:0]`` and leave on ``tx_data[7:0]`` while ``scan_en`` is high. Operation in test mode
is not specified otherwise.

14 Requests That Meet
=====================

.. table:: Outcome where requests meet on one resource

   ======================================================  ===================================================
   Requests                                                Outcome
   ======================================================  ===================================================
   log write and LOG_DATA0 copy, same entry                write first, the copy holds the new entry
   log write and LOG_DATA0 copy, other entry               both take effect
   counter_clear and a counted event                       the counter is zero afterwards
   W1C write and an event on the same bit                  the bit stays set
   two messages of one channel                             taken in arrival order; no bypass is needed
   delay sample and LINK_DELAY read                        the read gives the delay before or after; free
   delay sample and a TIME message from that link          the message uses the delay before or after the
                                                           sample; free
   LINK_ASYMMETRY write and a TIME message                 the message uses the old or the new value; free
   announce update and timeout of one entry                the update wins and restarts the age
   memory test start with traffic                          refused unless both ports are in reset
   memory test start during a test                         refused, the running test continues
   probe due and the copies of a TIME message              the probe goes at the next boundary, which can lie
                                                           between two copies
   port reset and the memory test                          the test is not started; a running test continues
   port release during a memory test                       the port stays in reset until the test ends
   time_load and a step                                    the load wins
   probe already made and PROBE_ENABLE clearing its link   the probe is still sent
   ======================================================  ===================================================
