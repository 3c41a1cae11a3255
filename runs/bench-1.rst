.. ============================================================================
.. bench-1.rst: testbench, mutants and CI at the trial netlist
.. ============================================================================

==========================================
Run bench-1: Testbench, Mutants and CI
==========================================

This run is one ``bash .ci/run`` in a fresh clone of commit e42cd83, with an empty home folder. It took
5 minutes 3 seconds of wall time and ended ``11 passed, 0 failed``.

History
=======

The first bench run on the integrated RTL failed all nine runs. Every run first reported the same
fault::

    time since rst_n: TIME reads 22 ns, expected 45361 to 45601 (at 50565.5 ns)

Registers behind a clock gate took their reset value only when ``reset_n`` fell, and with ``rst_n`` held
low from power-up the gate never opened, so every gated configuration register started at zero. The
nominal increment was zero and the time stood still, ``STEP_THRESHOLD`` was zero and every sample
stepped the time, and ``STALE_LIMIT`` was zero and every waiting TIME message was dropped as stale. The
gates now stay open while reset is asserted. Two bench faults followed: the backlog run never held its
TIME message in the RX FIFO, because the chip still had egress credits and TX FIFO space ahead of it,
and the time run assumed eight grandmaster candidates where the specification now gives four.

Results
=======

All nine runs pass at every level, with 11 to 15 seconds of simulation among them. The workload run
prints the two figures of the specification.

.. table:: Bench figures

   ===========================  ===========  =====================
   Figure                       Measured     Specification
   ===========================  ===========  =====================
   bench_dedup_cycles_per_msg   8.000        at most 8.0
   bench_mbist_cycles           5,143        at most 20,000
   ===========================  ===========  =====================

The mutants drawn by the sign-off command and the bench's catch are listed below.

.. table:: Mutants caught

   ===========  ================  ===================  ============
   Level        All modules       Control logic        Wall time
   ===========  ================  ===================  ============
   forwarding   28 of 30 (26)     19 of 20 (14)        130 s
   timekeeping  27 of 30 (26)     16 of 20 (14)        191 s
   helsingor    26 of 30 (26)     17 of 20 (14)        206 s
   ===========  ================  ===================  ============

Before the directed checks of this run, the catch was 24, 21 and 24 of 30. The new checks walk all 52
seen bits on both planes, read the counters' holding registers twice, write and read every register in
both address orders, send probes from every lowest enabled link, load times whose next second carries
into bit 48, run holdover at a changed average, and apply servo samples of both signs.

Survivors
=========

The survivors are listed as weaknesses of the bench, each with the reason that no test at the pins
caught it in this run.

.. table:: Surviving mutants

   ===========  ====================================================  =============================================
   Level        Mutant                                                Why no pin test caught it
   ===========  ====================================================  =============================================
   forwarding   message_log.sv:45 test_history never reset            the memory test after every rst_n sets it
   forwarding   message_buffer.sv:225 output_free stuck               a header enters only when the output buffer
                                                                      will take the waiting message; not proved
   forwarding   message_buffer.sv:175 arrival_load stuck              as above; a TIME burst under backpressure
                                                                      did not reach it
   timekeeping  servo.sv:255 corrected_increment bit 15 inverted      about 1 ns per ms, inside the 25 ns tolerance
   timekeeping  time_accumulator.sv:179 time_fraction never reset     below 1 ns
   timekeeping  servo_multiplier.sv:60 integral product bit           about 4e-6 ns per cycle
   timekeeping  four control mutants (lookup request, time_load       repeated lookups, a load of zero into zero, a
                reset, step hold, third_response reset)               sub-ns step change, an event the test clears
   helsingor    gray_to_binary.sv:15 bit 28                           matters only after 2^28 rx_clk cycles (2.7 s)
   helsingor    link_rx.sv:350 ram_write_enable never reset           pointer reset and the memory test hide it
   helsingor    reset_synchronizer.sv:26 test bypass                  test mode is not exercised beyond scan
   helsingor    clock_mux_glitch_free.sv:62 core_enable               a clock overlap at the switch, invisible in
                                                                      zero-delay simulation
   helsingor    three control mutants                                 an alternating-link TIME test and a 0.5 ns
                                                                      error per update did not show them
   ===========  ====================================================  =============================================

Not run
=======

Coverage, gate-level simulation and every layout, timing and deck check were left out of this run;
coverage joins CI at RTL freeze.
