First placement
===============

Run p1 took the one-lane RTL (commit 820cb2e) from synthesis through scan
swap, power grid, slice placement and detailed placement at full size, on
eight threads. It decided the floorplan and showed that the RTL meets the
placement target without change.

The outline is 4196.64 x 1050.84 um. It comes from 2,077,615 um2 of cells,
with every flop counted at its scan flop's area, and 652,264 um2 of SRAM, at
62%. The first attempt put the clock pins at the middle of the north edge,
which falls on parameter memory A, so they now enter through a 20 um gap
between the two parameter memories.

The slice script placed 8,914 lane registers in 67 columns of 204 rows, bit
order north to south, and the 448 SRAM landing flops at their pins. Before
that the placer had put a buffer in front of one landing flop and left the
read path at +0.396 ns. With the landing flops fixed at the pins it is +0.50
ns.

.. code-block:: text

   [INFO DPL-0009] Utilization: 63.9%
   placed: 126947 instances, utilization 63.7% of 4409997 um2
   Startpoint: lane[0].u_arc_lane.lane24_first_factor[3]$_DFF_P_
   Endpoint: lane[0].u_arc_lane.u_mul_target_first.stage1_product_high_low[23]$_DFF_P_
                                     0.347   slack (MET)

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, slow corner
     - WNS +0.347 ns, TNS 0 (target no worse than -0.32 ns)
   * - SRAM read paths
     - +0.50 ns
   * - reset recovery
     - +0.93 ns
   * - hold, fast corner
     - -0.251 ns on 160 endpoints, all at SRAM inputs
   * - hold, slow corner
     - -0.596 ns on 155 endpoints, all at SRAM inputs
   * - early sign-off on the placed DEF
     - SIGNOFF PARTIAL, lock, sdc, constrained and exceptions pass

The worst setup paths are the first stages of the lane's multipliers, where
logic depth and the operand fan-out trees (0.3 to 0.5 ns) set the delay. Wire
delay on them is under 0.02 ns, so distance is not the cause.

The hold misses are SRAM address and data inputs fed from flops beside the
pins, under ideal clocks. They are left to hold repair after the clock tree.

Not yet checked: the SRAM outputs' capacitance limit in the kit's Liberty is
6.4e-14 pF, which no output meets, so 448 capacitance misses remain for the
electrical check. 113 output ports have no slew limit. Global routing was
tried once outside the flow: 42% of the tracks were used and every gcell
edge kept physical tracks free, with hot spots over the stage 21 to 30
multipliers and over the pole-state file.
