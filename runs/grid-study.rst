Grid study g1: Metal5 straps over the logic
============================================

The core grid had horizontal Metal5 straps across the whole core, a VDD and
VSS pair every 30.24 um at 1.2 um. They run along the Metal1 rails and meet
none of them, since the rails reach TopMetal1 through their own via stacks.
Over the logic they can only tie TopMetal1 straps together, and they block
about 12% of Metal5's tracks with their spacing. We built the layout both ways
and compared what the straps carry, the static drop and the global-route
congestion. The SRAM grid keeps its Metal5 straps in both, since those cross
the SRAMs' upright Metal4 supply pins.

Method
------

Both variants start from the synthesis, floorplan and scan stages of the
layout that sign-off run r2 judged (commit 13c6b3f), so the netlist is the
same. ``GRID_CORE_STRAPS`` (1 or 0) is the only difference. Each went through
placement and the clock tree at four threads, was global-routed as routing's
first step (``flow/global_route.tcl``), and was fed at the 770 VDD and 784 VSS
points of ``signoff/power_sources.toml`` for OpenROAD's static analysis
(``flow/ir_drop.tcl``), at the slow corner's 1.08 V with a global activity of
0.1. ``make grid-study`` repeats both.

The activity and the source model are ours, not sign-off's, so the drops read
about eight times higher than sign-off's on r2 (0.052% and 0.059% at 95.4 mW).
They compare the two grids and are no sign-off figure. The chosen grid's drop
is judged by the next whole sign-off run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Variant
     - Metal5 capacity
     - Metal5 usage
     - Metal5 overflow
     - Total overflow
     - Worst drop VDD
     - Worst drop VSS
     - Current in the Metal5 core straps
   * - Metal5 core straps (r2's grid)
     - 952,668
     - 36.2%
     - 104
     - 1,750
     - 0.42% (4.55 mV)
     - 0.45% (4.90 mV)
     - 0.30 mA on each net, of about 143 mA
   * - Metal5 over the SRAMs only
     - 1,079,301
     - 36.0%
     - 37
     - 1,421
     - 0.50% (5.39 mV)
     - 0.37% (3.97 mV)
     - none

The straps carry 0.2% of the supply current, about 1.2 uA in the busiest
piece. The worst point in both variants is a local Metal1 rail drop at a clock
root buffer, which no Metal5 strap reaches, and the two worst figures differ
only by where placement put that buffer. On the same placement, taking the
straps out changed the worst drop by less than 0.03 mV, and the mean drop by
less than 0.01 mV. Without them Metal5 gains 13% of capacity, the router moves
wire up to it, and overflow falls by 19% (Metal3 from 410 to 194, Metal4 from
271 to 242). Wire length falls by 1.0%, and setup after the clock tree read
+0.199 ns against +0.165 ns.

We keep the grid with Metal5 straps over the SRAMs only
(``GRID_CORE_STRAPS = 0``). The grid stays on Metal5 and TopMetal1.

Not checked
-----------

Neither variant was detail-routed here. The static drop of the chosen grid at
sign-off and its DRC come with the next whole sign-off run. The same-placement
figure came from deleting the strap shapes in memory, in a script that is not
kept.
