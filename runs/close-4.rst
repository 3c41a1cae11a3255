.. ============================================================================
.. close-4.rst: own checks on the close-3 layouts, and the ECO's second round
.. ============================================================================

==============================================================
Run close-4: Own Checks on the Final Layouts, Second ECO Round
==============================================================

Run close-4 started on the working build of run close-3, whose last top layout (commit 7dd4257) gives
SIGNOFF PASS at every level. It ran the project's own checks on those layouts, found flat timing
failing on hold, traced the cause to the ECO stage, and added a second ECO round at the top (commit
239bd84). The partitions were not changed.

Own checks on the close-3 layouts
=================================

Run on the working build at commit 56a917d, with the layouts that runs/signoff.csv records.

.. table:: Project checks on the close-3 layouts

   ======================  ========  ==========================================================
   Check                   Result    Figure
   ======================  ========  ==========================================================
   check-scan              pass      8 chains of 984 to 986 flops, 7,875 scan flops, 1,370 shift cycles
   check-xcheck            pass      RTL and 6_final netlists
   check-skew              pass      6 of 6 sessions
   check-utilization       pass      53.4% flat, +0.4 points from the 53% target (reported, not judged)
   check-pins              pass      pad order, sides and bonding table agree with the database
   check-mbist-faults      pass      7 of 7: a stuck bit in each macro fails exactly that macro
   check-em                pass      worst segment 34.4% of its DC limit (top VDD Metal1); worst pad 16.173 mA (u_pad_vdd_east0) against 1,040 mA
   check-ir-sum            pass      VDD 0.370% top + 0.171% forwarding = 0.542%; VSS 0.324% + 0.131% = 0.455%
   check-flat-timing       fail      hold -0.014 ns (func, mbist) and -0.022 ns (shift), fast corner
   ======================  ========  ==========================================================

Each check's bad input was rejected for its planted fault in the same run. ``check-flat-timing``
passed setup in every mode (+0.407 ns) and failed hold at one endpoint in each of three sessions:

.. code-block:: text

   func   fast_1p32V_m40C      2.244      0    -0.014      1
   mbist  fast_1p32V_m40C      2.244      0    -0.014      1
   shift  fast_1p32V_m40C     17.581      0    -0.022      1
     min top>timekeeping  -0.014  u_mbist_controller/bist_address[6]$_DFF_PN0_/Q -> u_timekeeping/bist_address_q[6]$_DFF_PN0_/D
     min top>top          -0.022  u_rx_fifo_control/ram_read_data_q[1]$_DFF_P_/Q -> u_link_rx/visible_pointer[2]$_DFFE_PN0P_/SCD

Cause
=====

The timekeeping view's hold constraint on ``bist_address[6]`` (0.454 ns at the fast corner) equals the
partition's own timing of the pin: 0.685 ns of clock latency, -0.109 ns of library hold time and
0.12 ns of data delay. The view is sound. The top's timing on the view read the path at +0.040 ns,
and flat timing at -0.014 ns: the flat check derates the partition's internal clock path by 5%, which a
view's constraint does not carry, and uses the project's own extraction.

The ECO had not padded the pin, although it gives the partitions' inputs 0.15 ns of hold. On the base
layout's sign-off parasitics the pin read +0.180 ns: the register drove eight loads and 0.354 pF, of
which 0.242 pF wire. The ECO's capacitance repair then moved three loads to a buffer, but the net kept
the base layout's wire in the session, so the pin still read +0.17 ns when the margin was checked. At
sign-off the register drives five loads and 0.127 pF, and its clock-to-output fell from 0.359 to
0.234 ns. A trial in a scratch session showed the stale wire after the loads had moved; OpenROAD's
single-net estimate gave 0.440 pF for the same net, which would have hidden the loss too.

The top register in ``shift`` read +0.019 ns at sign-off and -0.022 ns in flat timing, on the same
layout: the difference lies in the two extractions.

Second ECO round
================

Commit 239bd84 adds a second round to the top's ECO stage (``ECO_SECOND_ROUND = 1``, the top only).
After the first round's routes and fanout splits, the stage writes the database, has the sign-off
command extract it (``--only parasitics``, 80 s), reads those parasitics, repairs hold and the
partitions' input margin again, and routes the touched nets. The top's hold margin rose from 0.05 to
0.10 ns, to cover the 0.041 ns by which flat timing read the top register below sign-off.

.. code-block:: text

   ECO start                      worst slack max 0.155   min -0.018   (base layout, sign-off parasitics)
   first round                    61 hold buffers, 22 delay cells at partition inputs, 216 nets routed
   ECO second round start         worst slack max -0.263  min 0.010    (routed layout, sign-off parasitics)
   second round                   6 hold endpoints, 3 delay cells at partition inputs, 12 nets routed

The -0.263 ns of setup at the second round's start is the ``rx_data`` to ``u_forwarding/scan_in``
bound of 20 ns, read in the flow's own SDC, where the shift mode's 16 ns input delay on
``rx_data`` adds to it. The sign-off modes read that bound from the ingress input delay in ``func`` and
``mbist``; their slack is in the table below. The flow SDC was left as it is.

Forwarding's ECO stage ran again on the changed script and wrote the same DEF (checksum 2efd3ce5), so
the partition was signed off again for its rewritten GDS: SIGNOFF PASS.

.. table:: Top layouts (sign-off command, worst over modes and corners)

   ==================  ===============================================  ==========  =========
   Layout              Change                                           Setup (ns)  Hold (ns)
   ==================  ===============================================  ==========  =========
   close-3 ECO 5       commit 7dd4257                                   +0.277      +0.019
   close-4 ECO         second round, hold margin 0.10, commit 239bd84   +0.224      +0.074
   ==================  ===============================================  ==========  =========

The close-4 figures come from ``signoff run --only parasitics,timing,electrical`` on the working
build: parasitics, slack (66 items), electrical (28), corners, exceptions, clocks, constrained and sdc
all pass. The full sign-off of this layout is the release run (runs/release-1.0.rst).

Flat timing on the close-4 layout
=================================

.. code-block:: text

   mode   corner            setup_ns   fail   hold_ns   fail
   func   slow_1p08V_125C      0.366      0     0.141      0
   func   fast_1p32V_m40C      2.244      0     0.026      0
   mbist  slow_1p08V_125C      0.366      0     0.141      0
   mbist  fast_1p32V_m40C      2.244      0     0.026      0
   shift  slow_1p08V_125C     12.390      0     0.141      0
   shift  fast_1p32V_m40C     17.582      0     0.020      0
   flat_timing: 6 passed, 0 failed

The least hold across a boundary is +0.117 ns (top into timekeeping, ``reg_read_q``); the least
overall, +0.020 ns, lies inside timekeeping in ``shift``.

Not done here
=============

- The full sign-off of the close-4 top layout, and every own check but flat timing on it, were left
  to the release run.
- The flow SDC's combined bound on the scan-in branch (above) reads a false setup miss in the
  ECO's session; the ECO does not repair setup in its second round, so it does no harm, but the
  figure in the log is not a sign-off figure.
