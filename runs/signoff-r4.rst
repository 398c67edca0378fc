Fourth whole sign-off run
=========================

Run r4 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
dbf6586, with ``build`` linked to an empty folder. The flow rebuilt every
stage from the checkout, and its ``final.def`` is identical to that of r3's
layout. What changed since r3 is the shift-mode constraint on ``scan_en``,
the sign-off configuration and the own checks.

Cause and fix
-------------

r3 failed ``constrained`` on ``crossings/shift``. In shift mode ``scan_en``
had the scan ports' 20 ns budget against both ``clk`` and ``ring_clk``, and
the two pairs where one clock's budget met the other clock's flops were false
paths. Sign-off wants every path between two asynchronous clocks bounded by
``set_max_delay`` of at most one core period (6.45 ns), and a false path
removes the bound. No such bound can hold a path that begins with a 20 ns
input delay, so r3's record left the item open as a tool row. Under signoff
1.6d the same constraints still failed the same way (``--only constrained``
on the r3 layout, 1402 s). The check does what it states, so the item was
one of our constraints and not of the tool.

The fix is in the test assumption. The tester shifts both domains from one
25 MHz clock, driven in phase onto both clock pins, and capture pulses one
clock at a time. So in shift mode ``scan_en`` takes its budget against
``clk`` alone, the paths from it to the 168 ``ring_clk`` flops are timed as
paths between two clocks of one phase, and the configuration declares the
pair related. Functional mode still bounds every path between the clocks by
``set_max_delay``, so there they stay unrelated. The functional crossings of
shift mode keep their 6.45 ns bound and no hold check, now written from the
registers of one clock to those of the other so that ``scan_en`` keeps its
own check. The pending row and ``make report-scan-enable``, which stood in
for it, were removed, since sign-off now times the tree itself.

A ``--only constrained,crossings,slack,sdc,exceptions`` run on the r3 layout
with the new constraints passed all five, at +0.198 ns setup and +0.077 ns
hold in shift mode, before r4 started.

Run
---

The whole target took 229 min 45 s and exited 0: the flow about seven
minutes, sign-off 12,303 s up to its longest check (DRC with the extra
rules), and the own checks after it the rest.
The summary, with the notes on scan inputs left out:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    6 of 6 items passed, 157 s
   PASS  placement    3 of 3 items passed, 177 s
   PASS  bench        15 of 15 items passed, 258 s
   PASS  grid         7 of 7 items passed, 364 s
   PASS  coverage     3 of 3 items passed, 469 s
   PASS  antenna      1 of 1 items passed, 506 s
   PASS  crossings    10 of 10 items passed, 681 s
           note: declared related, and left to timing where the SDC times them together: clk, ring_clk
   PASS  macros       7 of 7 items passed, 822 s
   PASS  equiv        6 of 6 items passed, 1273 s
   PASS  parasitics   3 of 3 items passed, 1329 s
   PASS  electrical   19 of 19 items passed, 1359 s
   PASS  corners      12 of 12 items passed, 1382 s
   PASS  slack        39 of 39 items passed, 1384 s
   PASS  exceptions   3 of 3 items passed, 2349 s
   PASS  constrained  19 of 19 items passed, 2351 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  clocks       16 of 16 items passed, 2352 s
   PASS  sdc          23 of 23 items passed, 2352 s
   PASS  power        4 of 4 items passed, 2634 s
   PASS  routing      6 of 6 items passed, 2831 s
   PASS  gatesim      22 of 22 items passed, 2964 s
   PASS  rtl          7 of 7 items passed, 3107 s
   PASS  lvs          10 of 10 items passed, 3144 s
   PASS  mutants      2 of 2 items passed, 3530 s
   PASS  ir           2 of 2 items passed, 3667 s
   PASS  drc          3 of 3 items passed, 12303 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 69 s
           note: 3 faults are planted only at a release
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS homer_ame: 30 passed; not applicable: frozen, rebuilt, levels, record

The ``runs/signoff.csv`` that r4 wrote is identical to the one committed at
ab0e55d, which a ``--only --record`` run over the checks that give those
figures had written on the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - setup, func, slow
     - +0.205 ns
     - +0.205 ns
   * - setup, shift, slow (``scan_en`` to a lane flop's scan enable)
     - +0.198 ns
     - +0.198 ns
   * - hold, func, fast (ring register to a playback SRAM input)
     - +0.083 ns
     - +0.083 ns
   * - hold, shift, fast (``scan_en`` to a recorder flop's scan enable)
     - +0.077 ns
     - +0.077 ns
   * - ``constrained``
     - 18 of 19, ``crossings/shift`` open
     - 19 of 19
   * - timed endpoints
     - not recorded
     - 103,116
   * - static drop, VDD / VSS
     - 0.07% / 0.04%
     - 0.07% (0.84 mV) / 0.045% (0.54 mV)
   * - power, typical corner
     - passed, figure not kept
     - 94.14 mW
   * - DRC markers, with the extra rules
     - not reported
     - 0, 862 rules
   * - LVS
     - clean
     - clean, 285,264 instances and 135,666 nets compared
   * - synthesized cells
     - 114,033
     - 114,026

Sign-off's clock arrival at the registers is 1.712 ns on ``clk`` and
0.801 ns on ``ring_clk`` at the slow corner, 1.094 and 0.524 ns at typical,
and 0.741 and 0.361 ns at fast. The worst port register lies 0.053 ns from
the mean at the slow corner in functional mode (limit 0.5 ns), and clock
slew is at most 61 ps at typical. Utilization is 65.9% of the core. Coverage
is 98.6% of lines and 97.2% of branches, and the mutants 28 of 30 and 19 of
20 in control logic.

The own checks after the command all passed: floorplan (7 of 7), routed flow,
slices (8,914 bits, worst 0.00 um in x and y), clock at both corners, scan
shift through all 16 chains, four-state reset on the netlist and the RTL, and
equivalence.

The five worst paths of each kind are those of r3, whose layout r4 rebuilt
unchanged, and r3's record lists them.

What failed or went unchecked
-----------------------------

Nothing failed. Sign-off left out ``frozen`` and ``rebuilt``, since the
configuration freezes nothing and lists no committed view, and ``levels``,
since the block is flat. The release-only faults were planted in the release
run, not here. The ``scan_en`` tree is still a chain about 73 deep that uses
19.9 ns of its 20 ns budget, and shift-mode hold at its ends is +0.077 ns;
both pass, with little to spare.
