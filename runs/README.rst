Runs
====

Each row is one run of the flow at full size. Slack is in ns, at the slow
corner for setup and the fast corner for hold, with the SDC's derates and
uncertainty. Rows up to p1 have ideal clocks and estimated wires before the
clock tree; routed rows give sign-off's figures on extracted wires. Overflow
is global routing's, and DRC counts the router's markers after detailed
routing. Cell area leaves out SRAMs and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - s1
     - 5aaefea
     - 2
     - synthesis
     - -1.28 (fan-out wires)
     - -1152.6
     -
     -
     -
     - 2.95
     - first synthesis and the lane count
   * - s2
     - 5aaefea
     - 1
     - synthesis
     - -1.46 (fan-out wires)
     - -528.0
     -
     -
     -
     - 1.81
     - first synthesis and the lane count
   * - p1
     - 820cb2e
     - 1
     - detailed placement
     - +0.347
     - 0
     - -0.251
     - not routed
     - not routed
     - 2.16
     - first placement
   * - r0
     - 793072b, earlier wire estimate
     - 1
     - detailed route
     - -1.712
     - -942.4
     - +0.066
     - 0
     - 0
     - 2.23
     - first routed layouts
   * - r1
     - 793072b (2809029 rebuilds it)
     - 1
     - GDS, whole sign-off
     - +0.166
     - 0
     - +0.030
     - 0
     - 0
     - 2.26
     - first routed layouts, first whole sign-off run
   * - r2
     - 13c6b3f (same layout as r1)
     - 1
     - GDS, whole sign-off
     - +0.166
     - 0
     - +0.030
     - 0
     - 0
     - 2.26
     - second whole sign-off run
   * - g1
     - 13c6b3f netlist
     - 1
     - clock tree and global route, two grids
     - +0.165 / +0.199 (estimated)
     -
     - +0.080 / +0.081 (estimated)
     - 1,750 / 1,421
     -
     -
     - grid study, Metal5 straps over the logic or over the SRAMs only
   * - r3
     - 62792fb
     - 1
     - GDS, whole sign-off without DRC
     - +0.205
     - 0
     - +0.077
     -
     - 0 (router)
     -
     - third whole sign-off run, ended before DRC reported
   * - r4
     - dbf6586
     - 1
     - GDS, whole sign-off
     - +0.198
     - 0
     - +0.077
     -
     - 0
     - 2.26
     - fourth whole sign-off run, ``SIGNOFF PASS``
   * - release
     - ab0e55d (layout of dbf6586)
     - 1
     - whole sign-off at the release bars
     - +0.198
     - 0
     - +0.077
     -
     - 0
     - 2.26
     - release run of 1.0, ``SIGNOFF PASS``
   * - m1
     - 5ac3122
     - 1
     - GDS, sign-off power only
     -
     -
     -
     -
     -
     - 2.26
     - release 1.0 measured: power by unit and the scan-enable tree's cause
   * - b3
     - 42867de
     - 1
     - RTL, bench with coverage and mutants
     -
     -
     -
     -
     -
     -
     - mutants 27 of 30 and 15 of 20 on the clock-gated RTL
   * - h2b
     - 5ac3122 with the 1.1 hand-off scripts
     - 1
     - hand-off views and their checks
     -
     -
     -
     -
     -
     -
     - derated models and standalone constraints on the release layout
   * - c1
     - 25a7ce7
     - 1
     - GDS, sign-off layout and timing checks
     - +0.188
     - 0
     - +0.076
     -
     - 0 (router)
     - 2.23
     - the clock-gated layout, 32.0 mW, scan-enable tree of 5 levels
   * - h3
     - 25a7ce7
     - 1
     - hand-off views and their checks
     -
     -
     -
     -
     -
     -
     - views of the 1.1 layout, every hand-off check passing
   * - q1
     - 25a7ce7
     - 1
     - equivalence of release 1.0's RTL with the 1.1 netlists
     -
     -
     -
     -
     -
     -
     - equivalent in functional mode, through the synthesized netlist
   * - t1
     - 0f3a195
     - 1
     - GDS, whole sign-off
     - +0.136
     - 0
     - +0.064
     -
     - 0
     - 2.23
     - trial run on an intermediate 1.1 layout, ``SIGNOFF PASS``
   * - r5
     - 574d06b
     - 1
     - GDS, whole sign-off
     - +0.188
     - 0
     - +0.076
     -
     - 0
     - 2.23
     - release 1.1 layout, ``SIGNOFF PASS``, figures in ``runs/signoff.csv``
   * - release 1.1
     - 0ced844 (layout of 574d06b)
     - 1
     - whole sign-off at the release bars
     - +0.188
     - 0
     - +0.076
     -
     - 0
     - 2.23
     - release run of 1.1, ``SIGNOFF PASS``
   * - clock-tree t1
     - 22f8cb2
     - 1
     - report on the 1.0 and 1.1 layouts
     -
     -
     -
     -
     -
     -
     - clock trees by level and by gate subtree, 6,368 cells against 3,564
   * - bench e1
     - 9fbb7e4
     - 1
     - ECO 1 RTL, bench
     -
     -
     -
     -
     -
     -
     - ECO 1 bench, 12 of 12 runs on the patched RTL, its new run failing on release 1.1's RTL
   * - constraints k1
     - 8078c6f
     - 1
     - hand-off constraints of the 1.1 layout
     -
     -
     -
     -
     -
     -
     - readable hand-off constraints, shift 6,139,432 to 7,594 bytes, 8 of 8 within 5 ps
   * - DRC time d1
     - 574d06b (r5's GDS)
     - 1
     - DRC's first extra deck, by statement and by window
     -
     -
     -
     -
     -
     - 2.23
     - the deck's time is Act.c on 4.2 mm filled rows, patience 3
   * - ECO e1
     - 57df941
     - 1
     - ECO 1 on the 1.1 layout, detailed route
     - +0.113
     - 0
     - +0.107
     - 0
     - 0
     - 2.23
     - 185 cells added, 47 removed, none moved; flow's figures on sign-off's corner sets
   * - r7
     - 57df941
     - 1
     - clean ``make signoff`` of release 1.1 and ECO 1
     - +0.188
     - 0
     - +0.067
     - 0
     - 0
     - 2.23
     - 1.1 ``SIGNOFF PASS`` (31); ECO run killed for memory after 17 checks; r7b on the ECO, 29 passed, DRC and faults not run
   * - hand-off h4
     - 57df941 (layout of r7)
     - 1
     - hand-off views of the ECO 1 layout
     - +0.188
     - 0
     - +0.067
     -
     -
     - 2.23
     - every hand-off check passes against the ECO's sign-off slacks
   * - r8
     - a6d8fb5
     - 1
     - clean ``make signoff`` of release 1.1 and ECO 1, one after the other
     - +0.188
     - 0
     - +0.067
     -
     - 0
     - 2.23
     - ``SIGNOFF PASS`` on both layouts (31 checks each, extra DRC rules included), every own check passes, 245 minutes
   * - release 1.2 (first)
     - a6d8fb5 (layouts of r8)
     - 1
     - whole sign-off at the release bars
     - +0.188
     - 0
     - +0.067
     -
     - 0
     - 2.23
     - ``SIGNOFF FAIL``: a planted reset fault on a register that loads 0 through reset was not caught
   * - release 1.2
     - aa79fd9 (layouts of r8)
     - 1
     - whole sign-off at the release bars
     - +0.188
     - 0
     - +0.067
     -
     - 0
     - 2.23
     - release run of 1.2, ``SIGNOFF PASS``, 6 of 6 faults caught
   * - ECO e2
     - 643bb2d
     - 1
     - ECO 2 on the release 1.2 layout through detailed routing, and the own checks
     - +0.113
     - 0
     - +0.107
     - 0
     - 0
     - 2.23
     - 29 cells added, 12 removed, none moved; one ``ring_clk`` leaf redrawn; flow's figures on sign-off's corner sets
   * - r9
     - 643bb2d
     - 1
     - clean rebuild of release 1.1, ECO 1 and ECO 2, sign-off of ECO 2 and its own checks
     - +0.188
     - 0
     - +0.067
     -
     - 0
     - 2.23
     - ``SIGNOFF PASS`` on the ECO 2 layout (31 checks, extra DRC rules included), 126 minutes; own checks pass, the routed netlist's proof on a second run
   * - hand-off h5
     - 643bb2d (layout of r9)
     - 1
     - hand-off views of the ECO 2 layout
     - +0.188
     - 0
     - +0.067
     -
     -
     - 2.23
     - every hand-off check passes against r9's slacks
   * - release 1.3
     - de80c11 (layouts of r9)
     - 1
     - whole sign-off at the release bars
     - +0.188
     - 0
     - +0.067
     -
     - 0
     - 2.23
     - release run of 1.3, ``SIGNOFF PASS``, 5 of 5 faults caught
   * - release 1.2 (again)
     - de80c11 (layouts of r9)
     - 1
     - release 1.2's layout at the release bars, at release 1.3's commit
     - +0.188
     - 0
     - +0.067
     -
     - 0
     - 2.23
     - ``SIGNOFF PASS``, 32 checks, 6 of 6 faults caught
