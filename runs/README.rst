.. ============================================================================
.. README.rst: table of flow and sign-off runs
.. ============================================================================

====
Runs
====

Every run that decided something has a record beside this table: place-1 and place-2 for the
placement of all levels, place-3 for the same after the shift clock became
virtual before the tree, cts-1 for a trial clock tree of the top, strip-1 for a failed attempt to hold the link units
in their edge strips, route-1 for the first routed partitions, eco-1 for the repairs on them,
top-1 for a trial top, top-2 for the routed chip and the sign-off runs of every level, close-1 for the
closure runs of the partitions and the top's trial, close-2 for forwarding's sign-off and the top's new
floorplan, close-3 for the top's clock root and last repairs, close-4 for the project's checks on
those layouts and the ECO's second round, release-1.0 (rel-1.0 in the table) for the clean runs of release 1.0 (the release is commit 8d18f5d), interface-figures for the
bench checks of the interface figures, spares-1 for the first builds with spare cells, FIFO straps from the pin ends and
the clock trim, spares-2 for the last repairs made to converge, the top's first build with them and the record of a clean build at 94dcd24, faults-1 for four RTL mends and the layouts built and recorded again with them (size-2, the unit cell counts, is described in the specification, section 1), antenna-1 (ant-1 in the table) for the antenna diodes at the levels' edges and SRAMs and the core ring's space, and bench-1 for the testbench, the mutants and one whole CI run at commit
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
   route-1   c7abb3a   forwarding   sign-off                           -0.046    0         0
   route-1   c7abb3a   timekeeping  sign-off     -0.023                -0.011    0
   top-1     d61ccd5   helsingor    route        -2.372                -0.185    0         0
   eco-1     0c7db5c   timekeeping  sign-off     +0.054     0          +0.023    0         0      567,873
   eco-1     ba094c4   forwarding   ECO route                                              176
   top-2     30e8215   forwarding   sign-off     -0.064     -0.126     -0.036    0         0      154,376
   top-2     800e21e   helsingor    sign-off     -0.792     -1.982     -2.737    0         68     254,197
   close-1   ad528a0   timekeeping  sign-off     +0.275     0          +0.022    0         0      569,400
   close-1   ad528a0   forwarding   sign-off     -0.402     -1.283     -0.127    0         0      158,170
   close-2   ea5ba07   forwarding   global rt.   +0.350     0          -0.042    0
   close-2   79bb561   forwarding   sign-off     +0.309     0          +0.052    0         0      161,770
   close-2   c3e74e8   helsingor    global rt.   +0.038     0          -0.022    0
   close-2   79bb561   helsingor    sign-off     +0.060                -2.359    0         0      254,390
   close-2   891d26f   helsingor    sign-off     +0.066                +0.048    0
   close-3   d48fb7c   helsingor    sign-off     -0.027                +0.0003   0         0
   close-3   7dd4257   helsingor    sign-off     +0.277     0          +0.019    0         0      255,420
   close-4   239bd84   helsingor    timing only  +0.224     0          +0.074
   rel-1.0   239bd84   forwarding   sign-off     +0.309     0          +0.052    0         0      161,770
   rel-1.0   239bd84   timekeeping  sign-off     +0.275     0          +0.022    0         0      569,404
   rel-1.0   239bd84   helsingor    sign-off     +0.224     0          +0.074    0         0      256,291
   rel-1.0   e794ab6   forwarding   sign-off     +0.309     0          +0.052    0         0      161,770
   rel-1.0   e794ab6   timekeeping  sign-off     +0.275     0          +0.022    0         0      569,404
   rel-1.0   e794ab6   helsingor    sign-off     +0.224     0          +0.074    0         0      256,291
   rel-1.0   8d18f5d   forwarding   sign-off     +0.309     0          +0.052    0         0      161,770
   rel-1.0   8d18f5d   timekeeping  sign-off     +0.275     0          +0.022    0         0      569,404
   rel-1.0   8d18f5d   helsingor    sign-off     +0.224     0          +0.074    0         0      256,291
   spares-1  6f6858c   timekeeping  sign-off     +0.255     0          +0.043    0         0      586,050
   faults-1  963a786   forwarding   sign-off     +0.240     0          +0.051    0         0      163,699
   faults-1  963a786   timekeeping  sign-off     -0.052     -0.052     +0.045    0         0      587,924
   faults-1  963a786   helsingor    sign-off     +0.665     0          +0.100    0         0      274,466
   faults-1  64fa319   forwarding   sign-off     +0.240     0          +0.051    0         0      163,699
   faults-1  64fa319   timekeeping  sign-off     +0.166     0          +0.045    0         0      587,925
   faults-1  64fa319   helsingor    sign-off     +0.665     0          +0.100    0         0      274,481
   ant-1     34ed822   forwarding   sign-off     -0.089     -0.089     +0.044    0         0      168,222
   ant-1     fc0f0d0   timekeeping  sign-off     +0.153     0          +0.050    0         0      596,341
   ant-1     be3a7ae   helsingor    sign-off     +0.706     0          +0.100    0         0      277,380
   ========  ========  ===========  ===========  =========  =========  ========  ========  =====  ============

The helsingor row gives its worst clock other than ``tx_clk_out``, which run place-2 explains. Up to
cts-1 the area is the placed standard-cell and macro area that OpenROAD reports for the level; from
eco-1 it is the sign-off command's standard-cell area. Sign-off rows give the command's worst slack
over modes and corners with its own parasitics; DRC counts the markers of the chip's decks, or the
router's markers for an ECO route. The sign-off runs' figures are in signoff.csv.
