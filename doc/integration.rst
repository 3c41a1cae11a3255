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

Where a figure can only come from the layout and the sign-off run of the release, it is marked
"figure from the release run" and is read from the reports of the hand-off (section 10).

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
its 16 mA output pad. ``test_mode`` and ``scan_en`` must be tied low in operation.

The supply pads and their currents are listed below. The core current follows from the power that the
top level's sign-off run reports for its workload.

.. table:: Supply pads and currents

   ==========  ====  ===================  ==================  =======================================
   Supply      Pads  Pad cell             Per side W/S/E/N    Current
   ==========  ====  ===================  ==================  =======================================
   VDD         8     sg13g2_IOPadVdd      1 / 2 / 1 / 4       43.8 mA in all, 16.2 mA at most a pad
   VSS         8     sg13g2_IOPadVss      1 / 2 / 1 / 4       returns the VDD current
   IOVDD       6     sg13g2_IOPadIOVdd    2 / 1 / 1 / 2       not computed (section 12)
   IOVSS       6     sg13g2_IOPadIOVss    1 / 2 / 1 / 2       returns the IOVDD current
   ==========  ====  ===================  ==================  =======================================

The static IR drop is limited to 3% of VDD on each rail, shared as 2.0% in the top level and 1.0% in
each partition (Design Specification, section 10). In release 1.0 the top drops 0.371% on VDD and
0.324% on VSS, and with forwarding, the worse partition, 0.542% and 0.455% (``reports/ir_drop.txt``).
The VDD current of 43.8 mA is that of the sign-off workload: 52.6 mW in the core, of the 69.3 mW that
the sign-off command gives for the chip with its pads. It enters mostly at the east and west pads: the most loaded, ``u_pad_vdd_east0``,
carries 16.2 mA against the 1,040 mA that its TopMetal2 pin allows, and the north pads carry little,
because the core ring reaches the pad ring by straps on the east and west sides
(``reports/current_density.txt``).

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
nominal increment matches its period (section 7).

The clocks were signed off with the periods and uncertainties listed below. Every clock was timed with
a 50% duty cycle, and no margin for the jitter of the board's clocks was set apart from the setup
uncertainty. Every input, the clock pins included, was timed with a ``sg13g2_buf_4`` driving its pad.

.. table:: Clock timing as signed off

   ==========  ========  ===============  =========  ========  ===================================
   Pin         Modes     Period           Setup      Hold      Note
                                          unc.       unc.
   ==========  ========  ===============  =========  ========  ===================================
   clk_core    func,     7.518 ns         0.226 ns   0.05 ns
               mbist
   clk_core    shift     40.0 ns          1.20 ns    0.05 ns   clocks every domain
   rx_clk      func,     10.0 ns          0.30 ns    0.05 ns   not used in shift
               mbist
   tx_clk_in   func,     10.0 ns          0.30 ns    0.05 ns   not used in shift
               mbist
   spi_sclk    func,     40.0 ns          1.20 ns    0.05 ns   not used in shift
               mbist
   ==========  ========  ===============  =========  ========  ===================================

``tx_clk_out`` is ``tx_clk_in`` passed through the chip in operation, and ``clk_core`` in shift.

4 Board Loads and Pin Timing
============================

The outputs were signed off into the board loads listed below.

.. table:: Board loads

   ======================================  =======  ==============================================
   Pins                                    Load     Note
   ======================================  =======  ==============================================
   tx_data[15:0], tx_valid, tx_credit      5 pF
   tx_clk_out                              5 pF     equal to the data, as the east budget needs
   spi_miso                                10 pF
   pps, holdover, irq                      10 pF
   ======================================  =======  ==============================================

The delays that the board may take outside the chip are listed below, as the constraints set them
(Design Specification, section 8, derives them). Times are in ns against the reference at the chip's
pin.

.. table:: Pin timing

   =======================================  ======  ===========  =====================  =====  ======
   Pins                                     Kind    Modes        Reference              Min    Max
   =======================================  ======  ===========  =====================  =====  ======
   rx_data[15:0], rx_valid, rx_credit       input   func, mbist  rx_clk rising          1.0    6.5
   tx_data[15:0], tx_valid, tx_credit       output  func, mbist  tx_clk_out rising      1.0    6.5
   spi_mosi, spi_cs_n                       input   func, mbist  spi_sclk rising        0.0    16.0
   spi_miso                                 output  func, mbist  spi_sclk rising        0.0    16.0
   pps, holdover, irq                       output  func, mbist  clk_core rising        0.0    -4.482
   every data input (scan in)               input   shift        clk_core rising        0.0    16.0
   every output but tx_clk_out (scan out)   output  shift        clk_core rising        0.0    16.0
   =======================================  ======  ===========  =====================  =====  ======

The output delay of -4.482 ns makes ``pps``, ``holdover`` and ``irq`` valid 12 ns after the ``clk_core``
edge at its pin. ``rst_n`` is asynchronous and has no timing against any clock at the board.
``test_mode`` and ``scan_en`` are static in every mode.

5 Reset and Power-up
====================

``rst_n`` is asynchronous and active low. It must be held low until both supplies and ``clk_core`` are
stable, and released while ``spi_cs_n`` is high. The power-up sequence is as follows.

1. ``rst_n`` rises. Every register takes its reset value, the time starts at zero and ``holdover`` is
   high.
2. The memory test runs on all seven memories. It takes about 5,150 ``clk_core`` cycles (39 us at 133 MHz)
   and needs no link clock. ``MBIST_STATUS`` shows ``busy``, then ``done`` with one fail bit
   per memory.
3. The chip returns 36 ingress credits on ``tx_credit``, which needs ``tx_clk_in``. The router's
   ingress credit count must be zero after ``rst_n``, as at a link start. ``STATUS.credits_ready`` is
   set once the credits have been released.
4. The router sends on the ingress link. The chip takes the first beat after ``rst_n`` as beat 0 of a
   message, and ``STATUS.rx_locked`` is set.
5. The router grants egress credits on ``rx_credit``. The chip's egress credit count starts at zero.
   ``rx_credit`` is counted from the third rising edge of ``rx_clk`` after ``rst_n`` rises (the fourth
   when ``rst_n`` rises just before an edge), and a credit given on an earlier edge is lost.

The timing of ``rst_n`` is listed below.

.. table:: Reset timing

   ==================================  ==========================================================
   Item                                Requirement or behaviour
   ==================================  ==========================================================
   assertion                           any time, asynchronous in every domain
   release                             any time against the clocks, while ``spi_cs_n`` is high
   low time at power-up                until VDD, IOVDD and ``clk_core`` are stable
   shortest low pulse                  not specified (section 12)
   release in the clock domains        ``clk_core``, ``rx_clk`` and ``tx_clk`` each through a
                                       synchronizer of their own, on their own clock's edges
   first SPI frame                     from the first ``spi_sclk`` cycle after the release
   ``rx_credit`` counted               from the third ``rx_clk`` rising edge after the release,
                                       the fourth when the release falls just before an edge
   memory test                         takes about 5,150 ``clk_core`` cycles from the release
   36 ingress credits                  after the memory test, with ``tx_clk_in`` running
   ==================================  ==========================================================

5.1 Each Reset Alone
--------------------

Besides ``rst_n``, the chip has two port resets, set by register bits, and the SPI frame reset. What each
of them does alone is listed below (Interface Specification, sections 4.4, 5.3 and 12).

.. table:: Outcome of each reset alone

   ===================  ==================  ==========================================  =======================
   Reset                Applied by          Outcome                                     Left unchanged
   ===================  ==================  ==========================================  =======================
   rst_n                pin low             every register and counter at its reset     nothing
                                            value, the time at zero, framing at beat
                                            0, both credit counts at zero; after the
                                            release the memory test and 36 ingress
                                            credits
   ingress port reset   CONTROL bit 0 = 1   RX FIFO flushed and its messages            framing, credits owed
                                            credited; the message being read is cut;    (returned after
                                            beats still counted for framing and         release), egress port,
                                            credits, nothing written                    registers, time
   egress port reset    CONTROL bit 1 = 1   the message on the wire finished while      egress credits held,
                                            ``tx_clk_in`` runs, then the TX FIFO        ingress port,
                                            flushed and its messages lost; nothing      registers, time
                                            sent, the core's stream stalled
   SPI frame reset      ``spi_cs_n`` high   SPI bit count and shift register cleared;   everything else
                                            a finished write still takes effect
   ===================  ==================  ==========================================  =======================

A held port whose link clock shows no edge for 16 ``clk_core`` cycles is reset without that clock. After
its release, ``STATUS.rx_in_reset`` or ``STATUS.tx_in_reset`` stays 1 until the link clock runs. No
port reset starts the memory test or changes the credit counts.

6 SPI Access
============

The SPI slave works in mode 0 with 32-bit frames, most significant bit first: bit 31 is 1 for a write,
bits 30:24 hold the address and bits 15:0 the data (Interface Specification, section 9). ``spi_cs_n``
must be high for at least one ``spi_sclk`` period between frames. On a read, the data leaves on
``spi_miso`` from the sixteenth rising edge, and the master samples bit 15 at the seventeenth edge and
bit 0 at the thirty-second. A write takes effect after the thirty-second edge. For example, a write of
0x0003 to ``CONTROL`` (0x01) is the frame 0x8100_0003, and a read of ``MBIST_STATUS`` (0x03) is the
frame 0x0300_0000.

7 Bring-up Programming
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

8 Memory Test
=============

The memory test runs after every release of ``rst_n`` (section 5). It can also be started by SPI. Both
link ports must be held in reset first, or the start is refused. The test clears the dedup windows, the
log and the link-delay samples, and it needs neither ``rx_clk`` nor ``tx_clk_in``. The sequence is as
follows.

.. table:: Memory test from SPI

   ====  ======================  ========  ============  ==============================================
   Step  Register                Value     Frame         Action
   ====  ======================  ========  ============  ==============================================
   1     CONTROL (0x01)          0x0003    0x8100_0003   hold both link ports in reset
   2     STATUS (0x02)                     0x0200_0000   wait for bits 0 and 1
   3     CONTROL (0x01)          0x0013    0x8100_0013   start the test, with both ports still held
   4     MBIST_STATUS (0x03)               0x0300_0000   wait for ``done`` (bit 8), read fail bits 6:0
   5     CONTROL (0x01)          0x0000    0x8100_0000   release both ports
   ====  ======================  ========  ============  ==============================================

Writing ``MBIST_INJECT`` (0x05) with 0x007F (frame 0x8500_007F) before step 3 makes every memory report a
fail, which checks the compare path on the board. It must be written back to 0 afterwards.

The result is read from ``MBIST_STATUS``, whose bits are listed below. ``MBIST_CYCLES`` (0x04) gives the
length of the last test. With the matching bits of ``IRQ_ENABLE`` set, ``mbist_done``, ``mbist_fail``
and ``mbist_refused`` (``IRQ_STATUS`` bits 0 to 2) raise ``irq``, so the board need not poll.

.. table:: MBIST_STATUS bits

   ======  ===========  ==========================================================
   Bit     Name         Meaning when 1
   ======  ===========  ==========================================================
   0       fail         RX FIFO failed
   1       fail         TX FIFO failed
   2       fail         dedup window, nominal plane, failed
   3       fail         dedup window, redundant plane, failed
   4       fail         log, low half, failed
   5       fail         log, high half, failed
   6       fail         link-delay samples failed
   8       done         the last test has ended
   9       busy         a test runs
   10      refused      the last start was refused
   ======  ===========  ==========================================================

A start clears ``done``, ``refused`` and the fail bits, so a result must be read before the next start.

9 Scan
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

With ``test_mode`` high, the test clock muxes clock every domain from ``clk_core``, the reset
synchronizers pass ``rst_n`` straight through, and ``scan_en`` holds every clock gate open. Because
``rst_n`` then reaches the flops directly, it must be held high while a chain is loaded or unloaded.
``rx_clk``, ``tx_clk_in`` and ``spi_sclk`` are not used in test mode, and ``tx_clk_out`` follows
``clk_core``.

Shift is timed at 40 ns on ``clk_core`` (25 MHz). The tester applies scan data on ``rx_data[k]`` between
0 and 16 ns after the rising edge of ``clk_core``, and ``tx_data[k]`` is valid 16 ns before the next rising
edge, into 5 pF (section 4). A load takes as many cycles as the longest chain. In release 1.0 the eight chains hold 984 to 986
flops, 7,875 in all (``reports/scan.txt``). Capture is
not a signed-off mode, so capture cycles should also run at the shift rate.

10 Hand-off Views
=================

``make handoff`` gathers the views of the chip and its partitions from the final layouts and the sign-off
runs of one ``make signoff``, without running the flow or the sign-off command again. The final layout
of each level is the variant named in ``flow/flow.mk``. The target stops at the first missing input and
names it, and it fails when a sign-off run or an IR summary was made on another layout than the final
one, or when a partition's timing view was not written from its final layout. The views are listed
below, under ``build/handoff/``.

.. table:: Hand-off views

   =====================  ==================================  ==========================================
   View                   Path                                Source
   =====================  ==================================  ==========================================
   GDS                    gds/helsingor.gds                   the chip, with seal ring and fill
                          gds/forwarding.gds,                 each partition's final layout
                          gds/timekeeping.gds
   LEF                    lef/<level>.lef                     ``write_abstract_lef`` on the final layout
   Liberty                lib/<partition>_<corner>.lib        the timing views the top was signed off
                                                              with, one session per corner
   netlist                verilog/<level>.v                   ``write_verilog`` on the final layout,
                                                              scan chains included
   SPEF                   spef/<level>_<corner>.spef          the sign-off run's own extraction
   SDC                    sdc/<level>_<mode>.sdc              the mode files as signed off, with the
                                                              files they source put in place
   bonding table          pins/bonding_table.csv              written from the final top layout
   pin list by group      pins/pin_list.csv                   written from the final top layout
   reports                reports/                            sign-off reports, IR summaries, scan and
                                                              memory test
   manifest               MANIFEST.json                       size and sha256 of every file
   =====================  ==================================  ==========================================

The levels are ``helsingor``, ``forwarding`` and ``timekeeping``, the partitions the last two. The
corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and the modes func, mbist and shift.

The netlists leave out the physical-only cells (fill, taps, antenna diodes, pad fillers and bond
pads) and carry no supply pins. The top's SPEF holds the top level's nets only. For a flat analysis,
each partition's SPEF is read under its instance (``u_forwarding``, ``u_timekeeping``). Every SDC file
sources ``/opt/signoff/sdc.tcl``, which comes with the sign-off command, and the partitions' port budgets
are placed at the registers' mean clock arrival by its procedures. The constraints as the sign-off run
read them, at each mode and corner, are in ``reports/<level>/signoff/timing/``.

The reports hold, for each level, the sign-off run's text reports (``signoff/``, with ``report.json``),
its console log (``signoff.log``) and the IR and current summary (``power_em.json``), and for the chip
the scan report (``scan.txt``) and the log of the memory test run of the sign-off testbench
(``memory_test.log``). ``MANIFEST.json`` also gives the commit the views were built from, whether the
working tree differed from it, the sha256 of each final layout and the sign-off verdict of each level.
The two pin tables must equal the committed ``doc/bonding_table.csv`` and ``doc/pin_list.csv``, or the
target fails.

11 Tools
========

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

12 Items Not Checked
====================

The items below were not checked by the sign-off or by the project's own checks. Every miss that was
still open at the release run is listed with its figure in the sign-off reports of the hand-off
(``reports/<level>/signoff/report.json``).

.. table:: Items not checked

   ==============================  ====================================================================
   Item                            State
   ==============================  ====================================================================
   output pads into board loads    the kit's output pads state 0.7 to 2.6 pF in Liberty, so the 5 and
                                   10 pF loads are timed from the tables beyond that limit, within
                                   their range
   capture                         not a signed-off mode; capture cycles are untimed
   test mode                       only shift is timed; other operation in test mode is not specified
   clock duty cycle                timed at 50% only; the glitch-free memory clock muxes switch on
                                   falling edges, so their paths depend on the duty cycle
   clock jitter                    no margin beyond the setup uncertainty of section 3
   supply order and ramp           not specified between VDD and IOVDD, and not checked
   IOVDD current                   not computed; no check covers the pad ring's own supply
   simultaneous switching          not analysed for the 19 egress outputs (16 mA pads) on the east
                                   side
   ``rst_n`` low pulse             no shortest low time is specified or checked
   unused clocks in test mode      the state of ``rx_clk``, ``tx_clk_in`` and ``spi_sclk`` while
                                   ``test_mode`` is high is not specified
   ==============================  ====================================================================
