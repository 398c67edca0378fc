Layout checks: slices, clock tree and utilization
==================================================

The project's own layout checks were run on one build of the one-lane design
through the flow's placement, clock tree and final stages. All pass on it:
every slice bit stands on its site, every register and SRAM is on a built
clock tree with its insertion delay and skew measured, and the routed design
uses 65.9% of the core with fill left out. Each check was then run on a
spoiled copy of the design, made in memory at run time, and failed.

Slice check
-----------

``make check-slices`` compares every lane pipeline register bit in the routed
DEF with the site that the slice placement script assigned. The script now
writes its sites to ``5_place_slices.txt`` beside the placed design, and the
check reads them back, so both use one plan. Run in OpenROAD on the power
grid stage's design, the same script gives byte for byte the sites that the
flow's placement wrote.

The check first held the bits by rows only. A bit moved along its row passed
and showed only in a worst x distance that no limit applied to. The
specification's two rows are a distance, so the check now holds each bit
within two row heights of its site in x and in y alike. It takes the row
height from the design's rows (3.78 um), which gives a limit of 7.56 um,
and reports the worst ``|dx|`` and the worst ``|dy|`` with their instances on
its result lines. Where every bit is on its site, the instance named is the
first bit.

.. list-table::
   :header-rows: 1

   * - Design
     - Rule
     - Slice bits
     - Columns
     - Worst \|dy\|
     - Worst \|dx\|
     - Result
   * - placed
     - rows only
     - 8,914
     - 67
     - 0 um
     - 0 um
     - pass
   * - routed, with fill
     - rows only
     - 8,914
     - 67
     - 0 um
     - 0 um
     - pass
   * - routed, run r2
     - x and y
     - 8,914
     - 67
     - 0 um
     - 0 um
     - pass

On the routed layout of run r2 (``SLICE_DEF=build/runs/r2/final.def``,
``SLICE_SITES=build/runs/r2/5_place_slices.txt``):

.. code-block:: text

   slice bits: 8914 in the plan, 8914 found, in 67 columns
   limit: 7.56 um in x and in y (2 rows of 3.78 um)
   bits no longer FIRM or LOCKED: 0
   PASS slices: 8914 bits within 7.56 um of their sites in x and in y, and in bit order
   PASS slices: worst |dx| 0.00 um at lane[0].u_arc_lane.lane1_g[0]$_DFF_P_, worst |dy| 0.00 um at lane[0].u_arc_lane.lane1_g[0]$_DFF_P_

The bits are placed FIRM before global placement, and no later stage moved
one, so the margin is unused. ``SLICE_FAULT`` spoils a copy of the design in
memory, and each bad input fails on the r2 layout. The new ``column`` fault
moves one bit 5 row heights (18.90 um) east along its row.

.. code-block:: text

   SLICE_FAULT=column
   fault: lane[0].u_arc_lane.u_mul_voltage.stage1_exponent[5]$_DFF_P_ moved 5 row heights east along its row
   FAIL slices: 1 beyond 7.56 um, such as {lane[0].u_arc_lane.u_mul_voltage.stage1_exponent[5]$_DFF_P_ dx 18.90 um dy 0.00 um}
   FAIL slices: worst |dx| 18.90 um at lane[0].u_arc_lane.u_mul_voltage.stage1_exponent[5]$_DFF_P_, worst |dy| 0.00 um at lane[0].u_arc_lane.lane1_g[0]$_DFF_P_
   SLICE_FAULT=row
   fault: lane[0].u_arc_lane.u_mul_voltage.stage1_exponent[5]$_DFF_P_ moved 5 rows north
   FAIL slices: 1 beyond 7.56 um, such as {lane[0].u_arc_lane.u_mul_voltage.stage1_exponent[5]$_DFF_P_ dx 0.00 um dy 18.90 um}; 1 out of bit order, ...
   FAIL slices: worst |dx| 0.00 um at lane[0].u_arc_lane.lane1_g[0]$_DFF_P_, worst |dy| 18.90 um at lane[0].u_arc_lane.u_mul_voltage.stage1_exponent[5]$_DFF_P_
   SLICE_FAULT=order
   fault: lane[0].u_arc_lane.u_mul_voltage.stage1_exponent[5]$_DFF_P_ and lane[0].u_arc_lane.u_mul_voltage.stage1_exponent[6]$_DFF_P_ swap rows
   FAIL slices: 1 out of bit order, such as {lane[0].u_arc_lane.u_mul_voltage.stage1_exponent[6]$_DFF_P_ north of lane[0].u_arc_lane.u_mul_voltage.stage1_exponent[5]$_DFF_P_}
   FAIL slices: worst |dx| 0.00 um at lane[0].u_arc_lane.lane1_g[0]$_DFF_P_, worst |dy| 3.78 um at lane[0].u_arc_lane.u_mul_voltage.stage1_exponent[5]$_DFF_P_
   SLICE_FAULT=missing
   slice bits: 8914 in the plan, 8913 found, in 67 columns
   FAIL slices: 1 missing, such as {lane[0].u_arc_lane.u_mul_voltage.stage1_exponent[5]$_DFF_P_}

A copy of the earlier rows-only check, with the same ``column`` fault added,
passed on the r2 layout:

.. list-table::
   :header-rows: 1

   * - Check, r2 layout, ``SLICE_FAULT=column``
     - Reported
     - Result
   * - rows only
     - worst row distance 0.00 rows, worst x distance 18.90 um
     - pass
   * - x and y
     - worst \|dx\| 18.90 um, worst \|dy\| 0.00 um
     - fail

Clock tree
----------

``make check-clock`` reads the design once at each corner with the
functional constraints on the built tree, so every clock is propagated. It
takes each sink's arrival midway between its early and late arrival, which
removes the 5% derates, and reports the spread over all registers of a clock.
Port registers are those that a data input reaches or that reach a data
output, clock pins and the asynchronous resets aside. Their offsets from the
mean register arrival are reported, and sign-off's clock check holds them to
the specification's limit. The script fails when a sink's clock pin is open
or sits on the clock port's own net, or has no arrival.
``make check-clock-routed`` does the same on the routed design, with
parasitics extracted by OpenROAD with the kit's rules.

After the clock tree, with wires estimated from the placement:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Count
     - Slow min / mean / max (ns)
     - Slow skew
     - Fast min / mean / max (ns)
     - Fast skew
   * - ``clk``
     - registers
     - 18,554
     - 1.391 / 1.525 / 1.600
     - 0.209
     - 0.639 / 0.718 / 0.789
     - 0.150
   * - ``clk``
     - SRAMs
     - 7
     - 1.392 / 1.449 / 1.527
     - 0.135
     - 0.646 / 0.687 / 0.761
     - 0.115
   * - ``ring_clk``
     - registers
     - 168
     - 0.751 / 0.756 / 0.759
     - 0.008
     - 0.366 / 0.368 / 0.379
     - 0.013

On the routed design, extracted (one nominal set of parasitics for both
corners):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Count
     - Slow min / mean / max (ns)
     - Slow skew
     - Fast min / mean / max (ns)
     - Fast skew
   * - ``clk``
     - registers
     - 18,554
     - 1.676 / 1.768 / 1.834
     - 0.158
     - 0.797 / 0.874 / 0.948
     - 0.151
   * - ``clk``
     - SRAMs
     - 7
     - 1.672 / 1.715 / 1.744
     - 0.071
     - 0.819 / 0.856 / 0.907
     - 0.089
   * - ``ring_clk``
     - registers
     - 168
     - 0.827 / 0.831 / 0.839
     - 0.013
     - 0.414 / 0.420 / 0.434
     - 0.021

Port registers against the mean register arrival of their clock:

.. list-table::
   :header-rows: 1

   * - Design
     - Clock
     - Port registers
     - Slow offsets (ns)
     - Fast offsets (ns)
     - Sign-off limit (ns)
   * - clock tree
     - ``clk``
     - 249
     - -0.122 to +0.074
     - -0.061 to +0.069
     - 0.300
   * - clock tree
     - ``ring_clk``
     - 20
     - -0.005 to +0.002
     - -0.002 to +0.011
     - 0.800
   * - routed
     - ``clk``
     - 249
     - -0.085 to +0.053
     - -0.058 to +0.061
     - 0.300
   * - routed
     - ``ring_clk``
     - 20
     - -0.002 to +0.004
     - -0.002 to +0.015
     - 0.800

The estimate of the clock wires decides the figures before routing. With
the platform's clock wire value, the
same tree reads 0.678 ns of skew at the slow corner, and port registers
from -0.240 to +0.363 ns, which fails. The routed and extracted tree has
0.158 ns. The check therefore estimates clock wires at Metal5's values,
which gives 0.209 ns, and the routed check is the one that counts.

.. list-table::
   :header-rows: 1

   * - Clock wires, slow corner
     - ``clk`` mean (ns)
     - ``clk`` skew (ns)
     - Port offsets (ns)
   * - platform clock value, clock tree
     - 2.262
     - 0.678
     - -0.240 to +0.363
   * - Metal5 values, clock tree
     - 1.525
     - 0.209
     - -0.122 to +0.074
   * - extracted, routed
     - 1.768
     - 0.158
     - -0.085 to +0.053

The clock tree stage's own skew report reads 1.280 ns for ``clk``. It pairs
the latest register (1.729 ns, late derate) with the clock pin of a clock
gate cell (0.588 ns), and adds the 0.2 ns uncertainty. A clock gate's clock
pin sits partway up the tree, so that figure says nothing about skew between
registers, and the check does not use it.

On the placed design before the tree, the clock nets are unbuffered and the
propagated arrivals of 29 to 68 ns mean nothing. That design served only to
develop the check. The bad inputs fail:

.. code-block:: text

   CLOCK_FAULT=1
   fault: close_pin[0]$_DFF_PP0_/CLK taken off the clock tree
   FAIL clock: close_pin[0]$_DFF_PP0_/CLK is not on a built tree

Utilization
-----------

The floorplan check already held the placed design to the 62% target and
the ceiling of 70%, counting cells and SRAMs over the core. On the routed
design it counted the fill cells too and read 98.0%, and its layer check
stopped with an error, because OpenROAD's Tcl has no wire shape iterator.
It now leaves fill cells out and walks each routed wire by its paths.

.. list-table::
   :header-rows: 1

   * - Design
     - Utilization
     - Fill left out
     - Result
   * - placed
     - 64.3%
     - 0
     - pass
   * - routed
     - 65.9%
     - 32.1%
     - pass

The routed check fails with a ceiling of 60% (``FAIL utilization: 1
problems, such as {65.9% over the ceiling of 60%}``), and with signals
limited to Metal1 to Metal4 it lists 11,989 nets routed on Metal5.

Open points
-----------

- Before routing the figures rest on the choice of clock wire estimate
  above. With the platform's own value the port offsets reach +0.363 ns.
- The extracted parasitics are one nominal set, not the slow and fast sets
  that sign-off uses, so the routed figures are estimates.
- A bit exactly 7.56 um from its site passes, since the slice limit is
  inclusive. No fault puts a bit at the limit itself, so that edge was not
  run.
