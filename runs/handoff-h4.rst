Hand-off h4: views of the ECO 1 layout
======================================

Hand-off h4 built the views of the ECO 1 layout with ``make eco-handoff``
into ``build/handoff_eco1``, from the layout that commit 57df941 builds
(``final.def`` SHA-256 302b10984dc4b71d…, the same file as sign-off r7's
clean checkout). The views are made by the scripts of release 1.1 with the
readable constraints of hand-off constraints k1. ``make eco-handoff-checks
ECO_SIGNOFF_SLACKS="0.188 0.250 0.067 0.067"`` then ran every hand-off check
against the ECO sign-off run's worst slacks.

.. code-block:: text

   PASS abstract: 265 signal pins on the edge, place and layer of the pin order, supplies on TopMetal1 alone, nothing on TopVia2 or TopMetal2
   PASS handoff timing slow: every port's setup and hold slack and its clock-to-output max slack within 0.003 ns of derated flat timing
   PASS handoff timing fast: every port's setup and hold slack and its clock-to-output min slack within 0.002 ns of derated flat timing
   PASS handoff constraints func_slow_signoff: reads alone, worst setup slack +0.1877 ns against sign-off's +0.188 ns, within 0.005 ns
   PASS handoff constraints shift_slow_signoff: reads alone, worst setup slack +0.2498 ns against sign-off's +0.250 ns, within 0.005 ns
   PASS handoff constraints func_fast_signoff: reads alone, worst hold slack +0.0672 ns against sign-off's +0.067 ns, within 0.005 ns
   PASS handoff constraints shift_fast_signoff: reads alone, worst hold slack +0.0672 ns against sign-off's +0.067 ns, within 0.005 ns

Each session of the constraints check opened nothing below the sign-off
command's folder. On the hand-off's own corners, which also scale
resistance, the worst slacks read +0.1452 and +0.1637 ns at slow and +0.0750
ns at fast; they are printed and not compared, as in h3.

Against h3, the abstract, the pin order and the slice script are the same
files, since ECO 1 keeps pins, outline and placement. The netlist, GDS,
parasitics and timing models change with the new cells. The mean clock
arrival of ``clk`` reads 2.0574 ns on the slow set and 0.8496 ns on the
fast set, as the models take it. The constraint files are 7,012 bytes
(func) and 7,594 bytes (shift).

What was not checked: as in h3, the timing models' other sides, loads
under 7 fF, the clock-tree latency arcs and the reset ports are not
compared, and there is no timing model of the shift mode. The views were
built in the working checkout from its layout, not in r7's clone, and the
layout is byte for byte the one that r7 signed off.
