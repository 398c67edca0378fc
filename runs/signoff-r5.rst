Sign-off r5: the release 1.1 layout
===================================

Run r5 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
574d06b, with an empty ``build`` folder. The flow rebuilt every stage from
the checkout at eight threads in four minutes, and its ``final.def``
has SHA-256 1018a1ed70670bef..., the layout of closure c1 and hand-off h3.
The whole target took 6,259 s and exited 0. Sign-off ended in ``SIGNOFF
PASS`` after 5,454 s, most of it in DRC with the kit's extra rules, and
every own check after it passed.

The clone lay outside the project's usual folder, so sign-off found no lock
to compare and left ``lock`` out (N/A). The release run on the same layout
compared the lock and passed it (release 1.1 record).

Run
---

The summary, with the notes on scan inputs and the flow's commands left out:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  bench        15 of 15 items passed, 51 s
   PASS  structure    6 of 6 items passed, 99 s
   PASS  placement    3 of 3 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 171 s
   PASS  grid         7 of 7 items passed, 178 s
   PASS  crossings    10 of 10 items passed, 198 s
   PASS  macros       7 of 7 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 318 s
   PASS  equiv        6 of 6 items passed, 363 s
   PASS  parasitics   3 of 3 items passed, 397 s
   PASS  electrical   19 of 19 items passed, 397 s
   PASS  corners      12 of 12 items passed, 398 s
   PASS  slack        39 of 39 items passed, 399 s
   PASS  constrained  19 of 19 items passed, 678 s
   PASS  exceptions   3 of 3 items passed, 678 s
   PASS  clocks       16 of 16 items passed, 678 s
   PASS  sdc          23 of 23 items passed, 678 s
   PASS  power        4 of 4 items passed, 808 s
   PASS  lvs          10 of 10 items passed, 1064 s
   PASS  gatesim      22 of 22 items passed, 1114 s
   PASS  routing      6 of 6 items passed, 1157 s
   PASS  mutants      2 of 2 items passed, 1270 s
   PASS  ir           2 of 2 items passed, 1387 s
   PASS  rtl          7 of 7 items passed, 1450 s
   PASS  drc          3 of 3 items passed, 5454 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 22 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS homer_ame: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The worst items of ``slack``:

.. code-block:: text

   setup/func/slow_1p08V_125C      0.18765 ns, lane[0].u_arc_lane.u_sqrt_cassie.stage9_error_less_one[3]$_DFF_P_/Q
                                   to lane[0].u_arc_lane.u_sqrt_cassie.stage10_product_low[21]$_DFF_P_/D
   recovery/shift/slow_1p08V_125C  0.26807 ns, rst_n to u_ring_slave.u_register_block.g_min[8]$_DFF_PP0_/RESET_B
   setup/shift/slow_1p08V_125C     4.6918 ns, rst_n to u_core_reset_sync.first_stage$_DFF_P_/D
   hold/func/fast_1p32V_m40C       0.075776 ns, u_playback_streamer.merge_data[29]$_DFF_P_/Q
                                   to u_playback_streamer.u_playback_0.u_macro/A_DIN[29]
   hold/shift/fast_1p32V_m40C      0.075776 ns, the same path

Its ``runs/signoff.csv`` was committed as written (commit 0ced844).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r4 (release 1.0)
     - r5 (release 1.1)
   * - setup, slow, func
     - +0.205 ns
     - +0.188 ns (square-root stage 10 of the lane)
   * - setup and recovery, slow, shift
     - +0.198 ns (``scan_en`` tree)
     - +4.692 ns setup, +0.268 ns recovery (``rst_n`` behind the test bypass)
   * - hold, fast, func and shift
     - +0.083, +0.077 ns
     - +0.076, +0.076 ns (a playback SRAM's data input)
   * - power, typical corner, workload
     - 94.14 mW
     - 32.03 mW (clock network 11.85 mW, sequential 16.08 mW)
   * - static drop, VDD / VSS
     - 0.07% / 0.045%
     - 0.063% (0.75 mV) / 0.057% (0.69 mV)
   * - DRC markers, extra rules included
     - 0, 862 rules
     - 0, 862 rules
   * - LVS
     - clean, 285,264 instances
     - clean, 272,096 instances, 126,519 nets and 267 ports
   * - synthesized cells
     - 114,026
     - 100,814
   * - placed standard cells, their area
     - 135,080, 2,255,112 um\ :sup:`2`
     - 125,933, 2,230,857 um\ :sup:`2`
   * - utilization of the core, routed
     - 65.9%
     - 65.3%
   * - timed endpoints
     - 103,116
     - 103,781
   * - coverage, lines and branches
     - 98.6%, 97.2%
     - 98.6%, 97.1%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 17 of 20
   * - mean clock arrival of ``clk``, slow, typical, fast
     - 1.712, 1.094, 0.741 ns
     - 1.975, 1.287, 0.887 ns

The clock gates sit high in the tree, so ``clk`` reaches its registers
later than at 1.0, and the port budgets, which count from the mean arrival,
move with it. The worst port register lies 0.098 ns from the mean at the
slow corner in functional mode (limit 0.5 ns), and clock slew is at most
55 ps at typical.

Own checks
----------

All passed after the command: floorplan (7 of 7, 62.0% at placement),
routed flow, slices (8,914 bits, worst 0.00 um in x and y), clock at both
corners (18,731 sinks), scan shift through all 16 chains, four-state reset on
the netlist and the RTL, equivalence of the routed netlist with the RTL
(20.2 s and 3.6 s), and the release equivalence of the synthesized netlist
with release 1.0's RTL at ``scan_en`` and ``scan_mode`` low (149 s).

The scan-enable tree
--------------------

``make report-scan-enable`` on r5's ``final.def`` with r5's extracted
parasitics of each corner and the shift constraints, derates included:

.. code-block:: text

   tree: 3634 buffers and inverters, 18 deep, 19011 scan-enable pins
   inserted as rebuffer: 923
   inserted as scan_enable_l: 2589
   inserted as fanout: 121
   inserted as scan_enable_trunk: 1
   slow shift slack at the scan-enable pins: setup 16.496 ns, hold 1.008 ns
   slow insertion delay: 2.282 ns latest, 0.921 ns earliest
   fast shift slack at the scan-enable pins: setup 18.306 ns, hold 0.454 ns
   fast insertion delay: 1.067 ns latest, 0.465 ns earliest

Routing's repair added 29 fanout buffers to the 3,605 of the clock-tree
database. The extracted insertion delay is 2.28 ns at the slow corner where
the clock-tree estimate was 2.85 ns.

What failed or went unchecked
-----------------------------

Nothing failed. ``lock`` was not compared in this run, for the reason
above. Sign-off left out ``frozen``, ``rebuilt`` and ``levels``, and planted
the three release-only faults only in the release run. Density was not
checked, the SRAMs are black boxes to DRC and LVS, power leaves out glitches,
and 1,300 of 58,284 compare points of the ``rtl`` check rest on random
cycles (the project's own equivalence proof is complete). The tree's 3,634
buffers miss the 1.1 target of at most 1,841, which the kit's limit of 8
loads a buffer puts out of reach (plan, scan enable distribution).
