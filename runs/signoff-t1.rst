Sign-off t1: a whole trial run on an intermediate 1.1 layout
============================================================

Run t1 was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 0f3a195. That commit holds the 1.1 RTL and synthesis of closure c1's
step 3, with the first scan-enable tree (no trunk, clock gates at the
registers' depth). The trunk and the gates' place in the tree came after it,
so t1 is not the release layout, and its figures were not committed to
``runs/signoff.csv``. It shows that the clock-gated RTL and the 1.1 flow
pass every sign-off check, DRC with the kit's extra rules and LVS included.
It took 7,042 s, 6,461 s of them in DRC.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6461 s
   PASS  lvs          10 of 10 items passed, 1290 s
   PASS  gatesim      22 of 22 items passed, 1319 s
   PASS  mutants      2 of 2 items passed, 1454 s
   PASS  rtl          7 of 7 items passed, 1643 s
   figures: ... synth_cells=1.0081e+05 ... cell_area_um2=2.231e+06 ... power_mw=31.644 ... setup_slack_ns=0.13632 hold_slack_ns=0.063845
   SIGNOFF PASS homer_ame: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - t1
   * - setup, slow, func and shift
     - +0.136 ns (an SRAM read into its landing flop), +5.443 ns
   * - recovery, slow, func and shift
     - +1.368, +1.424 ns
   * - hold, fast, func and shift
     - +0.064 ns (prefetch buffer into a playback port register's scan input)
   * - power, typical
     - 31.64 mW
   * - static IR drop
     - 0.061%
   * - coverage, mutants
     - 98.6% and 97.1%; 27 of 30 and 17 of 20
   * - DRC
     - 0 markers on 862 rules

Every own check passed but one: floorplan, routed flow, slices, clock tree
at both corners, scan chains and shift, the four-state reset check on the
netlist and the RTL, and the equivalence of the routed netlist with the
RTL. The release equivalence failed. At that commit it compared the placed
netlist with ``scan_mode`` free, and in test mode the gates' reset term
differs from release 1.0, as equivalence record q1 explains. The job now
holds ``scan_mode`` low and runs on the synthesized netlist.

The layout of t1 had the first tree, whose clock gates' test enables had
about 14.8 ns of shift setup on the clock-tree estimates, under the 15 ns
target. Sign-off's own shift setup item read +5.443 ns at a reset
synchronizer, so it does not show the tree's ends.
