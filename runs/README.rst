.. ============================================================================
.. README.rst: table of flow and sign-off runs
.. ============================================================================

====
Runs
====

Every run that decided something has a record beside this table: place-1 and place-2 for the
placement of all levels, place-3 for the same after the shift clock became
virtual before the tree, cts-1 for a trial clock tree of the top, strip-1 for a failed attempt to hold the link units
in their edge strips, and bench-1 for the testbench, the mutants and one whole CI run at commit
e42cd83 (5 minutes 3 seconds, 11 steps passed). Setup figures are at the slow corner
with 5% derates and the specification's uncertainties; before the clock tree they use ideal clocks, and
hold is then not yet repaired. Overflow and DRC stay empty until global and detailed routing run.

.. table:: Runs

   ========  ========  ===========  ===========  =========  =========  ========  ========  =====  ============
   Run       Commit    Level        Stage        WNS (ns)   TNS (ns)   Hold      Overflow  DRC    Area (um2)
   ========  ========  ===========  ===========  =========  =========  ========  ========  =====  ============
   place-1   b54ef4e   forwarding   placement    +0.458     0          -0.217                     500,982
   place-1   b54ef4e   timekeeping  placement    -2.745     -373.4     -0.152                     550,198
   place-1   b54ef4e   helsingor    placement    +0.566     0          -0.244                     2,048,343
   place-2   e319882   forwarding   placement    +1.182     0          -0.189                     499,351
   place-2   e319882   timekeeping  placement    +0.386     0          -0.118                     544,491
   place-2   e319882   helsingor    placement    +0.110     0          -0.233                     2,067,070
   place-3   e6e35ba   forwarding   placement    +1.145     0          -0.186                     499,249
   place-3   e6e35ba   timekeeping  placement    +0.098     0          -0.120                     543,865
   place-3   e6e35ba   helsingor    placement    +0.175     0          -0.235                     2,066,924
   cts-1     e6e35ba   helsingor    trial tree   +0.161     0          -0.533                     2,067,070
   ========  ========  ===========  ===========  =========  =========  ========  ========  =====  ============

The helsingor row gives its worst clock other than ``tx_clk_out``, which run place-2 explains. The
area is the placed standard-cell and macro area that OpenROAD reports for the level.
