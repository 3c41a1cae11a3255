.. ============================================================================
.. integration.rst: notes for integrating Helsingor-BTD on a board
.. ============================================================================

===============================
Helsingor-BTD Integration Notes
===============================

1 Device
========

Helsingor-BTD is a SpaceFibre broadcast and time-distribution companion chip in IHP SG13G2, packaged in
an 80-pin ceramic flat pack. It sits beside a payload router, takes the router's broadcast messages on a
16-bit ingress link, and returns them on a 16-bit egress link with duplicates dropped and time messages
restamped. Configuration is by SPI. Pins and registers are defined in the Interface Specification, and
timing and loads in the Design Specification.

2 Supplies and Pads
===================

The chip has two supplies, listed below. Both must be stable before ``rst_n`` is released.

.. table:: Supplies

   ==========  ========  ===============  ==========================================
   Supply      Nominal   Range            Pads
   ==========  ========  ===============  ==========================================
   VDD, VSS    1.2 V     1.08 to 1.32 V   8 VDD and 8 VSS, on all four sides
   IOVDD       3.3 V     3.0 to 3.6 V     6 IOVDD and 6 IOVSS, on all four sides
   ==========  ========  ===============  ==========================================

Every supply pad must be bonded. The pad order is given in the Interface Specification, section 2. The
two unused slots on the north side have no bond pad. Inputs use the kit's plain input pad and outputs
its 16 mA output pad. The timing of the outputs holds for 5 pF on every link output, ``tx_clk_out``
included, and 10 pF on ``spi_miso``, ``pps``, ``holdover`` and ``irq`` (Design Specification,
section 8.5). ``test_mode`` and ``scan_en`` must be tied low in operation.

3 Clocks
========

The chip takes four clocks, which may be mutually asynchronous. They are listed below.

.. table:: Clock inputs

   ==========  ===========  ===============================  ===========================================
   Pin         Frequency    Source                           Note
   ==========  ===========  ===============================  ===========================================
   clk_core    133 MHz      board oscillator                 needed for reset, memory test and SPI access
   rx_clk      100 MHz      router, with the ingress bundle  may be stopped while the ingress port is
                                                             held in reset
   tx_clk_in   100 MHz      router or board                  forwarded to the router as ``tx_clk_out``
   spi_sclk    25 MHz max.  SPI master                       mode 0, idle low
   ==========  ===========  ===============================  ===========================================

The arrival and departure times convert FIFO residence at exactly 10 ns per link clock cycle. The
frequency error of ``rx_clk`` and ``tx_clk_in`` therefore enters every time correction in proportion
to the residence (100 ppm over 10 us of residence gives 1 ns). The local time runs on ``clk_core`` and is
disciplined by the servo, so the accuracy of ``clk_core`` matters only in holdover, provided that the
nominal increment matches its period (section 5).

4 Reset and Power-up
====================

``rst_n`` is asynchronous and active low. It must be held low until both supplies and ``clk_core`` are
stable, and released while ``spi_cs_n`` is high. The power-up sequence is as follows.

1. ``rst_n`` rises. Every register takes its reset value, the time starts at zero and ``holdover`` is
   high.
2. The memory test runs on all seven memories. It takes 5,143 ``clk_core`` cycles (39 us at 133 MHz)
   and needs no link clock. ``MBIST_STATUS`` shows ``busy``, then ``done`` with one fail bit
   per memory.
3. The chip returns 36 ingress credits on ``tx_credit``, which needs ``tx_clk_in``. The router's
   ingress credit count must be zero after ``rst_n``, as at a link start. ``STATUS.credits_ready`` is
   set once the credits have been released.
4. The router sends on the ingress link. The chip takes the first beat after ``rst_n`` as beat 0 of a
   message, and ``STATUS.rx_locked`` is set.
5. The router grants egress credits on ``rx_credit``. The chip's egress credit count starts at zero,
   and credits given in the first four ``rx_clk`` cycles after ``rst_n`` rises are lost.

A memory test can also be started by SPI. Both link ports must be held in reset first, or the start is
refused. The test clears the dedup windows, the log and the link-delay samples. The sequence is as
follows.

.. table:: Memory test from SPI

   ====  ======================  ========  =====================================================
   Step  Register                Value     Action
   ====  ======================  ========  =====================================================
   1     CONTROL (0x01)          0x0003    hold both link ports in reset
   2     STATUS (0x02)                     wait for bits 0 and 1
   3     CONTROL (0x01)          0x0013    start the test, with both ports still held
   4     MBIST_STATUS (0x03)               wait for ``done`` (bit 8), read fail bits 6:0
   5     CONTROL (0x01)          0x0000    release both ports
   ====  ======================  ========  =====================================================

Writing ``MBIST_INJECT`` (0x05) with 0x007F before step 3 makes every memory report a fail, which
checks the compare path on the board. It must be written back to 0 afterwards.

5 Bring-up Programming
======================

Registers are written by 32-bit SPI frames (Interface Specification, section 9). Probes are enabled
before the servo, because a link's delay reads zero until it holds 16 samples and offsets taken earlier
would lack the link delay. The bring-up sequence is listed below.

.. list-table:: Bring-up sequence
   :header-rows: 1
   :widths: 6 30 14 50

   * - Step
     - Register
     - Value
     - Action
   * - 1
     - ID (0x00)
     - 0x4B31
     - read and compare
   * - 2
     - MBIST_STATUS (0x03)
     -
     - wait for ``done``, check that bits 6:0 are 0
   * - 3
     - IRQ_ENABLE (0x07, 0x43)
     - as needed
     - enable the interrupts of the top and timekeeping banks
   * - 4
     - NOMINAL_INC0 to NOMINAL_INC2 (0x4C to 0x4E)
     - period x 2^32
     - set the nominal increment to the ``clk_core`` period in use
   * - 5
     - TIME_SET0 to TIME_SET3 (0x48 to 0x4B), TK_CONTROL (0x40)
     - time, 0x0002
     - load a start time, if one is known
   * - 6
     - LINK_SELECT (0x58), LINK_ASYMMETRY (0x5B)
     - link, ns
     - set the signed asymmetry of each link
   * - 7
     - PROBE_CHANNEL (0x56), PROBE_INTERVAL (0x55)
     - as needed
     - channel and spacing of the probes
   * - 8
     - PROBE_ENABLE (0x54)
     - link mask
     - start probing the chosen links
   * - 9
     - LINK_SELECT (0x58), LINK_SAMPLES (0x5C)
     - link, 16
     - wait until every probed link holds 16 samples
   * - 10
     - TIME_DESTINATIONS (0x57)
     - link mask
     - choose the links that receive restamped TIME copies
   * - 11
     - SERVO_KP (0x4F), SERVO_KI (0x50), STEP_THRESHOLD (0x51)
     - as needed
     - servo gains and step threshold, if the reset values do not suit
   * - 12
     - TK_CONTROL (0x40)
     - 0x0001
     - enable the servo
   * - 13
     - GM_STATUS (0x5F), TK_STATUS (0x41)
     -
     - check that a grandmaster is valid and ``holdover`` has fallen

The nominal increment is the ``clk_core`` period in units of 2^-32 ns, and its reset value
(0x7_84CF_E134) is 7.518797 ns, which is 133 MHz. It must match the clock actually supplied. A 7.518 ns
clock differs from it by 106 ppm and is written as 0x0007, 0x849B and 0xA5E3 to ``NOMINAL_INC2``,
``NOMINAL_INC1`` and ``NOMINAL_INC0``. With a mismatch the local time runs off by that ratio while the
servo is not enabled. The arrival-time conversion counts ``rx_clk`` cycles as 10 ns of real time, and
the departure correction does the same with ``tx_clk``, so every arrival and departure time then carries
an error in proportion to the FIFO residence, about 1 ns per 10 us at 106 ppm and 106 ns after a 1 ms
backlog.

Probes go to the enabled links in turn, one every ``PROBE_INTERVAL`` ticks of 128 ``clk_core`` cycles.
With N links enabled, step 9 takes about 16 x N x ``PROBE_INTERVAL`` ticks, about 63 ms for 16 links at
the reset interval. TIME messages are not forwarded while ``TIME_DESTINATIONS`` is 0, which is its reset
value. ``TK_CONTROL.servo_enable`` is bit 0 of the same register as ``time_load``, so a time load with
the servo running is written as 0x0003.

6 Scan
======

The chip has eight scan chains of equal length within 10%. The scan pins are listed below.

.. table:: Scan pins

   ==================  ===================================================
   Pin                 Use in test
   ==================  ===================================================
   test_mode           1 for the whole test
   scan_en             1 while shifting
   clk_core            shift clock, 25 MHz, clocks every domain
   rst_n               reset, passed straight through in test mode
   rx_data[7:0]        scan in, chain k on ``rx_data[k]``
   tx_data[7:0]        scan out, chain k on ``tx_data[k]``
   ==================  ===================================================

Shift is timed at 25 MHz. Capture is not a signed-off mode, so capture cycles should also run at the
shift rate. The chain lengths are given in the scan report of the hand-off.

7 Hand-off Views
================

``make handoff`` builds the views of the chip and its partitions from a clean checkout. They are listed
below. The paths are provisional until the first hand-off build.

.. table:: Hand-off views

   =====================  =====================================================================
   View                   Path
   =====================  =====================================================================
   GDS                    build/handoff/helsingor.gds, with seal ring and fill
   LEF                    build/handoff/helsingor.lef, forwarding.lef, timekeeping.lef
   Liberty                build/handoff/<level>_<corner>.lib, for each level and corner
   netlist                build/handoff/<level>.v, with scan inserted
   SPEF                   build/handoff/<level>_<corner>.spef
   SDC                    build/handoff/<level>_<mode>.sdc, for func, mbist and shift
   bonding table          build/handoff/helsingor_bonding.csv
   pin list by group      build/handoff/helsingor_pins.csv
   reports                build/handoff/reports/, timing, IR drop and memory test
   =====================  =====================================================================

The levels are ``helsingor``, ``forwarding`` and ``timekeeping``. The corners are slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m40C.

8 Tools
=======

The build and the sign-off need the tools listed below. The versions are those in use.

.. table:: Required tools

   =========================  ==============  ================================================
   Tool                       Version         Use
   =========================  ==============  ================================================
   signoff                    installed       the project's sign-off, required
   OpenROAD flow scripts      26Q2            floorplan to routing, at ``$FLOW_HOME``
   OpenROAD                   with the flow   placement, clock tree, routing, extraction
   Yosys                      0.69            synthesis, with the built-in ``read_slang``
   Verilator                  5.046           lint and the top-level testbench
   Icarus Verilog             13.0            four-state simulation after reset, scan shift
   KLayout                    0.30.8          seal ring, fill and GDS merge
   rumur                      2025.02.02      Murphi models (``make model``)
   Python 3 with docutils                     project scripts and documents
   IHP SG13G2 PDK                             at ``$PDK_ROOT/ihp-sg13g2``
   =========================  ==============  ================================================
