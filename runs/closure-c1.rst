Closure c1: the clock-gated layout
==================================

Closure c1 took the 1.1 RTL (control-unit clock gates) and the designed
scan-enable tree through the flow at eight threads until the layout met
timing, passed the crossing check and met the tree's targets. Each step
below was judged at the clock-tree stage or after routing on the flow's own
figures, with ``make report-scan-enable`` on the clock-tree database for the
tree, and the last layout was then run through sign-off's layout and timing
checks and the project's own checks (``build/signoff/c1``).

First layout
------------

The first build of the gated RTL, with the tree of five levels and
repair's tree budget at 5 ns, routed at +0.060 ns setup and +0.140 ns hold
in the flow. Sign-off gave 31.7 mW on the workload, with power, slack and
electrical passing. Two things were wrong. Repair had resized and rebuilt
the tree (328 ``rebuffer`` cells), and the clock gates' test enables had
only 14.3 ns of shift slack:

.. code-block:: text

   lane[0].u_arc_lane.u_gate_param_landing.u_cell/SCE (sg13g2_slgcp_1)   40.05   25.75   14.29 (MET)
   clock network delay (propagated) at capture   0.739
   library setup time                           -0.494

A gate's clock pin sits high in the clock tree, 0.74 ns after the clock pin
where the registers see 1.66 ns, and its test enable needs 0.5 ns of setup
where a register's needs about 0.25 ns. At the registers' depth the gates
lose about 1.1 ns against the registers.

Cause and fix, step by step
---------------------------

1. Repair's budget for the tree went from 5 to 3.5 ns. Shift slack rose to
   15.6 ns, but repair still rebuilt the tree (768 ``rebuffer`` cells).
2. The sign-off crossing check then failed the reset scheme: the gates
   opened during reset on the internal reset, which the test mode bypasses
   to the pin, so ``rst_n`` reached 4,104 clock-gate enables. The gates now
   take the reset from the synchronizer's last flop (design review P3).
3. That RTL change moved synthesis: the lane's square-root stage 10
   multiply came out 26 to 30 gates deep, and the layout missed by −0.324
   ns at the clock tree and −0.608 ns after routing. More repair effort
   gave −0.284 and −0.515 ns, and the routed repair undid its rounds for too
   little gain. Synthesis met its own estimate by 0.23 ns, so the estimate
   misses part of the wires and fanout buffering of these stages. Synthesis
   now aims 0.3 ns past the setup uncertainty, which gave −0.044 ns at the
   clock tree and +0.124 ns after routing, with no more cell area (2,357,144
   um\ :sup:`2` of synthesized cells and SRAMs against 2,362,556).
4. The clock gates then had 14.8 ns of shift slack, and the port's driver
   saw 0.37 pF of wire to the root in the middle of the core (0.97 ns). A
   ``buf_16`` beside the west pin now drives the root. A separate tree for
   the gates, clustered by place, was slow in the lane, where 12 gates lie
   3.5 mm apart (15.9 ns, and repair added 1,004 buffers), so the gates
   instead join the register tree one level up, beside the leaf buffers.
5. With that tree, a budget of 5 ns again let repair trade slack for cells
   (14.9 ns at the gates), so it stays at 3.5 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - Flow setup / hold after routing
     - Shift setup at the tree's ends (estimate)
     - Tree buffers, depth
   * - first layout
     - +0.060 / +0.140 ns
     - +14.29 ns
     - 3,099, 19
   * - budget 3.5 ns
     - +0.186 / +0.140 ns
     - +15.63 ns
     - 3,346, 15
   * - reset from the synchronizer
     - −0.608 / +0.140 ns
     - not read
     - not read
   * - synthesis 0.3 ns tighter
     - +0.124 / +0.140 ns
     - +14.79 ns
     - 3,085, 9
   * - gates one level up, trunk at the pin
     - +0.219 / +0.138 ns
     - +16.12 ns
     - 3,605, 18

The last line is the committed flow (commit 25a7ce7 and the plan after it).
Its tree report:

.. code-block:: text

   tree: 3605 buffers and inverters, 18 deep, 19011 scan-enable pins
   inserted as rebuffer: 923
   inserted as scan_enable_l: 2589
   inserted as fanout: 92
   inserted as scan_enable_trunk: 1
   slow shift slack at the scan-enable pins: setup 16.117 ns, hold 1.288 ns
   slow insertion delay: 2.853 ns latest, 1.165 ns earliest
   fast shift slack at the scan-enable pins: setup 17.735 ns, hold 0.769 ns
   fast insertion delay: 1.703 ns latest, 0.754 ns earliest

Checks on the last layout
-------------------------

Sign-off's placement, structure, grid, antenna, crossings, macros,
electrical, slack, power, clocks, constrained, exceptions and sdc checks
passed on it (the routing and IR results are below). The project's own
checks passed: floorplan (62.0% placed), routed flow (0 router violations,
setup and hold on sign-off's corner sets), slices (8,914 bits on their
sites), clock tree (18,731 sinks), scan shift (16 chains) and the four-state
reset check on the routed netlist and the RTL.

.. code-block:: text

   unit                 registers register mW  gates mW  tree mW
   lane                      9046        4.06      0.03     2.05
   pole-state file           2227        0.30      0.23     0.74
   fault sequencer           1194        1.67      0.12     1.22
   history recorder          3452        4.53      0.20     3.05
   playback streamer         2181        3.55      0.06     2.99
   ring slave                 476        0.50      0.02     0.45
   top                        148        1.46      0.00     0.67
   total                    18724       16.08      0.66    11.19
   all instances: 32.03 mW
   standard cells: 125933, 2231649 um2 (fill aside)

What failed or went unchecked
-----------------------------

* The tree holds 3,605 buffers, 98% of release 1.0's 3,682, where half was
  asked. At 8 loads a buffer any tree needs at least 2,719 (the plan
  derives this), and repair adds about 900 more on the long upper wires
  and to speed the tree up to its budget.
* The steps were judged on the flow's estimates and extraction. Sign-off's
  DRC, LVS, gate-level simulation and the routed shift slacks of this
  layout are left to sign-off r5.
