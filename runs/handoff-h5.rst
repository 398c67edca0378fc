Hand-off h5: views of the ECO 2 layout
======================================

Hand-off h5 built the views of the ECO 2 layout with ``make eco2-handoff``
into ``build/handoff_eco2``, in the working checkout at commit 643bb2d, from
the layout whose ``final.def`` (SHA-256 879b8dba5ac3f827…) sign-off r9
built again in its clean clone and signed off. The build took 745 s. ``make
eco2-handoff-checks ECO2_SIGNOFF_SLACKS="0.188 0.249 0.067 0.067"`` then
ran every hand-off check against r9's worst slacks, in 253 s.

.. code-block:: text

   PASS abstract: 265 signal pins on the edge, place and layer of the pin order, supplies on TopMetal1 alone, nothing on TopVia2 or TopMetal2
   PASS handoff timing slow: every port's setup and hold slack and its clock-to-output max slack within 0.003 ns of derated flat timing
   PASS handoff timing fast: every port's setup and hold slack and its clock-to-output min slack within 0.002 ns of derated flat timing
   PASS handoff constraints func_slow_signoff: reads alone, worst setup slack +0.1877 ns against sign-off's +0.188 ns, within 0.005 ns
   PASS handoff constraints shift_slow_signoff: reads alone, worst setup slack +0.2495 ns against sign-off's +0.249 ns, within 0.005 ns
   PASS handoff constraints func_fast_signoff: reads alone, worst hold slack +0.0672 ns against sign-off's +0.067 ns, within 0.005 ns
   PASS handoff constraints shift_fast_signoff: reads alone, worst hold slack +0.0672 ns against sign-off's +0.067 ns, within 0.005 ns

On the hand-off's own corners, which also scale resistance, the worst slacks
read +0.1452 and +0.1632 ns at slow and +0.0750 ns at fast. They are printed
and not compared, as in h3 and h4.

ECO 2 keeps pins, outline, placement and every flop, so the abstract, the
pin order and the slice script describe the same block as h4's, and the
abstract check passes on them. The netlist, GDS, parasitics and timing
models change with the 29 new cells. The constraint files are 7,021 bytes
(func) and 7,603 bytes (shift).

What was not checked: as in h3 and h4, the timing models' other sides, loads
under 7 fF, the clock-tree latency arcs and the reset ports are not
compared, and there is no timing model of the shift mode. The views were
built in the working checkout from its layout, which is byte for byte the
one that r9 signed off.
