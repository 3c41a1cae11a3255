.. ============================================================================
.. interface-figures.rst: interface figures derived and measured
.. ============================================================================

==========================================
Run interface-figures: Interface Figures
==========================================

Four figures of the Interface Specification could not be read off the RTL or the constraints: the
25 ns and 50 ns stamp bounds (sections 4.2, 5.2 and 7.4), the 971 and 972 of the duplicate drop
(section 6.1), the four ``clk_core`` cycles of an ingress port release (section 4.4) and the 200 ns by
which an SPI read comes ahead of the sixteenth edge (section 9). Each was derived by counting the
registers on its path at commit 9108625, with the RTL unchanged, and then measured by a new check in
the chip bench. The 25 ns, 50 ns, 971, four-cycle and 200 ns figures hold as written. The number of
messages lost after a sequence jump is 1,025 and not 972, and section 6.1 now says so.

Derivation
==========

The arrival time is formed from the ``rx_clk`` count of beat 0, the count seen in ``clk_core`` three
edges before the sample and the time held one edge later, less a fixed 13 ns. Against the count that
the chip holds at the ``rx_clk`` edge, this leaves -6.5 to +12.0 ns, made of the phase of the counted
edge, the dropped fraction and the phase of the core edge. The departure stamp is the time two cycles
after beat 0 leaves timekeeping, plus 10 ns per ``tx_clk`` cycle from the tag to the launching edge,
less 35 ns, which leaves -5.9 to +12.6 ns. A restamped copy carries the difference of the two, -18.0
to +19.1 ns. The top's constraints bound every crossing to one core period, so each crossing into
``clk_core`` may add up to 7.518 ns in the chip, and the stamps stay within 25 ns and the copies within
50 ns.

The distance of a sequence to a head is an 11-bit signed value. The windows that stay valid lie within
52 of the newest head, because a plane is emptied when the other moves more than 52 beyond it. A copy
on the lagging plane therefore reads as ahead up to 1,023 - 52 = 971 beyond the newest head. After a
jump of 1,024, the distances -1,024 to -53 read as old (972 messages), and behind a full window the
52 seen sequences and the old head are dropped as copies too, 1,025 messages in all.

A released port writes from the ``rx_clk`` edge on which its running flag rises. That flag crosses
into ``clk_core`` through two stages, and the port state changes on the next edge, so
``STATUS.rx_in_reset`` falls 2 to 3 cycles (15.0 to 22.6 ns) after the first beat 0 that is written.
The crossing's bound of one core period gives the stated four cycles.

The read toggle of the eighth SPI edge passes two stages, the request register, the register bank and
the partition's port register, so ``TIME0`` and ``DEDUP_MESSAGES`` are copied on the sixth ``clk_core``
edge after the eighth SPI edge. At 25 MHz that is 274.9 to 282.4 ns before the sixteenth edge. The
``LOG_DATA0`` copy reads the log one or two cycles later, at least 259.9 ns ahead.

Checks
======

The backlog run now fixes the bench's time model exactly after its time load. The load leaves a
fraction of zero and pps rises on the edge after the count reaches the second, so the count at every
edge is known, where the earlier calibration left 11.8 ns either way. Against that model the run reads
the arrival time of 48 logged messages, the departure of every probe to link 9, the payload of 16
restamped copies and the copy edge of 12 ``TIME0`` reads. The framing run releases the ingress port 34
times with ``rx_clk`` stopped, four times to find the first edge that writes and thirty times with the
clock restarted at swept distances before a ``STATUS`` read. ``RX_MESSAGES`` gives the first message
written, and the edge that the read reports bounds the time from that message's beat 0 to the fall.
The dedup run sends worked cases at 971 and 972
ahead of the newest head and a jump of 1,024 behind a full window, counted in ``DROPPED``.

.. code-block:: text

   arrival stamps: 48, -1.080 to 7.368 ns from the chip time at the rx_clk edge
   departure stamps: 329 probes, -1.320 to 9.672 ns from the chip time at the launching edge
   restamped copies: 16, -8.332 to 7.884 ns from the grandmaster time at departure
   TIME0 reads: 12, copied 275.076 to 282.168 ns before the sixteenth SPI edge
   sequence jump of 1,024 behind a full window: 1025 messages dropped
   port release: first beat 0 written on rx_clk edge 5 after its return
   port release: rx_in_reset fell at least 22.004 ns after it in one of 13 trials, at most 16.028 ns
   in one of 17

.. table:: Figures

   ===============================  ==============  ======================  ==========  ======================
   Figure                           Stated          Derived                 Shown by    Result
   ===============================  ==============  ======================  ==========  ======================
   arrival stamp                    within 25 ns    -6.5 to +12.0 ns        backlog     -1.1 to +7.4 ns, pass
   departure stamp                  within 25 ns    -5.9 to +12.6 ns        backlog     -1.3 to +9.7 ns, pass
   restamped payload                within 50 ns    -18.0 to +19.1 ns       backlog     -8.3 to +7.9 ns, pass
   copy ahead of the newest head    971             1,023 - 52 = 971        dedup       971 kept, 972 lost
   messages lost after a jump       up to 972       up to 1,025             dedup       1,025, text corrected
   port release window              4 cycles        2 to 3, 4 with bound    framing     2.93 cycles, pass
   SPI read ahead of edge 16        200 ns          274.9 to 282.4 ns       backlog     275.1 ns least, pass
   ===============================  ==============  ======================  ==========  ======================

Each check was run once with a wrong bound and failed, and the bound was then restored. Bounds of
5 ns for the stamps and copies, 2 cycles for the release, 280 ns for the read and 972 for the jump
gave the errors below. At 972 the worked case 972 ahead was also expected forwarded, and the message
after the jump that 972 expects forwarded was dropped as well.

.. code-block:: text

   ERROR [401616.5 ns] arrival stamps -1.080 to 7.368 ns from the chip time, limit 5 ns
   ERROR [401616.5 ns] departure stamps -1.320 to 9.672 ns from the chip time, limit 5 ns
   ERROR [401616.5 ns] restamped copies -8.332 to 7.884 ns from the grandmaster time, limit 5 ns
   ERROR [464936.5 ns] TIME0 copied 275.076 ns before the sixteenth SPI edge in 12 reads, at least 280 ns
   BENCH FAIL 4 errors (backlog)
   ERROR [229981.3 ns] a message with beat 0 at least 15.128 ns before rx_in_reset fell was written,
   at most 2 clk_core cycles
   BENCH FAIL 9 errors (framing)
   ERROR [207413.3 ns] bench: duplicate drop model gives 0 for worked case item 2170
   ERROR [289080.5 ns] sequence jump of 1,024: 973 messages dropped, expected 972
   BENCH FAIL 3 errors (dedup)

Runs
====

``signoff run signoff/helsingor.toml --only lock,design,bench`` passed all nine runs in 20 s of wall
time, against 19.5 s before the change, and in 16.9 s when repeated on the finished bench. The nine
runs one after another took 12.6 s with the new bench and 10.6 s with the old one on the same machine,
well inside the 40 s allowed. The same command on forwarding and timekeeping passed. With coverage and
mutants added, the top level passed (bench 32 s, coverage 36 s and mutants 203 s on a shared machine),
with 100% of lines and branches and 27 of 30 and 17 of 20 mutants caught, as at release 1.0. The runs
with wrong bounds used the sign-off command's Verilator line with an output folder of their own.

Not checked
===========

No timing report was made. The margins of the crossings and the clock insertion are argued from the
constraints and were not timed. The exact time model rests on the one-cycle delay from the count to
``pps``, which the specification bounds only by two cycles. The ``LOG_DATA0`` and ``DEDUP_MESSAGES``
read paths were derived and not measured, and the stamps were measured with ``rx_clk`` and ``tx_clk_in``
at exactly 100 MHz only. The Design Specification (section 14.1) and the Model Checking of the
Duplicate Drop (section 2.4) still give 972 messages.
