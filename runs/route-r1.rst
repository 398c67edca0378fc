First routed layouts
====================

The flow was carried from placement through the clock tree, global and
detailed routing, fill and the GDS. The first routed layout (r0, commit
793072b's scripts before their wire estimate change) routed with no router
violation and no antenna violation, and the flow read +0.29 ns of setup
slack on it. Sign-off's timing check read it very differently.

.. code-block:: text

   FAIL  slack        37 of 39 items passed
         fail setup/func/slow_1p08V_125C: -1.7124 ns (at least 0), lane[0].u_arc_lane.u_mul_target_second.stage2_product[18]$_DFF_P_/Q
              to lane[0].u_arc_lane.u_mul_target_second.stage3_result[2]$_DFF_P_/D; 2221 of 37901 endpoints miss, by 942.4 ns in all
         fail recovery/shift/slow_1p08V_125C: -1.5002 ns (at least 0), rst_n to lane[0].u_arc_lane.lane57_update_valid$_DFF_PP0_/RESET_B
   FAIL  electrical   13 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 38 pins over; worst rebuffer12857/Y 371.7 fF (at most 300)
         fail slew/func/slow_1p08V_125C: 6 pins over; worst _117560_/A 2.934 ns (at most 2.507)

The worst path runs through the rounding logic of the second reciprocal's
multiplier, whose gates sit at both ends of the 24 bit rows of the slice,
548 um apart. Sign-off extracted 217 fF on one such single-fanout net. The
flow had estimated wires from the technology LEF's layer values, about
0.09 fF/um on Metal3, while sign-off's extraction averaged 0.171 fF/um over
the whole design (1,514 pF on 8.83 m of wire). The flow's own check after
routing read an extraction that the timer never received, so it showed no
wire load at all and hid the miss.

The shift-mode recovery miss came from the reset bypass. With ``scan_mode``
held at 0 during repair, the path from ``rst_n`` through the bypass mux to
every reset pin was never timed in the flow, and its buffer tree grew into a
chain of 25 cells (7.7 ns against the bound of 6.45 ns).

Fixes, all in the flow:

* Wire estimates take the platform's layer values, which follow the kit's
  extraction, and the place-and-route tool forecasts extraction from the
  kit's rules.
* After detailed routing, setup, hold and limits are repaired on extracted
  wires, with routing and extraction again after each round.
* ``scan_en`` and ``scan_mode`` are both free while the clock tree and
  routing stages repair, so the reset bypass gets its bound and the shift
  paths get hold repair.
* Setup repair aims 0.1 ns past zero in place of 0.05 ns.

The next layout (r1) met every timing and electrical item of sign-off. Its
whole run is recorded in the record of the first whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r0
     - r1
   * - flow setup slack after routing (ns)
     - +0.292 (no wire load read)
     - +0.242
   * - flow hold slack after routing (ns)
     - not read
     - +0.082
   * - sign-off setup slack, func, slow (ns)
     - -1.712
     - +0.166
   * - sign-off failing setup endpoints
     - 2,221
     - 0
   * - sign-off recovery, shift, slow (ns)
     - -1.500
     - met
   * - sign-off hold slack, fast corner (ns)
     - +0.066
     - +0.030
   * - pins over the capacitance limit
     - 38
     - 0
   * - pins over the slew limit
     - 6
     - 0
   * - router violations
     - 0
     - 0
   * - flow wall time, synthesis to routed database, 8 threads
     - 4 min
     - 4.6 min

What stays unchecked: the flow's own slack after routing comes from the
tool's extraction, which is not sign-off's. Only sign-off's figures count.
