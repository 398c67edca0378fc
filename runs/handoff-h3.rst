Hand-off h3: views of the 1.1 layout
====================================

Hand-off h3 is ``make handoff``, ``make check-handoff-timing``, ``make
check-handoff-abstract`` and ``make check-handoff-constraints`` in the
working build of the 1.1 layout, the one that closure c1 checked (flow of
commit 25a7ce7, eight threads). The layout's ``final.def`` has SHA-256
1018a1ed70670bef... (first 16 digits), so that a later sign-off run can
show that it built the same layout. The constraints check compares with the
worst slacks of sign-off's ``--only`` run in closure c1.

.. code-block:: text

   mean arrival of clk: 2.0369 ns slow, 0.8382 ns fast, 1.8968 ns slow_nominal, 0.9279 ns fast_nominal
   mean arrival of ring_clk: 1.2042 ns slow, 0.5109 ns fast, 1.1469 ns slow_nominal, 0.5467 ns fast_nominal
   model slow: 265 setup values raised by the derates, by up to 0.1883 ns
   model slow: 260 hold values raised by the derates, by up to 0.1406 ns
   model slow: 1806 clock-to-output values of 129 outputs moved by the late derate, by up to +0.2400 ns
   model fast: 265 setup values raised by the derates, by up to 0.0745 ns
   model fast: 260 hold values raised by the derates, by up to 0.0550 ns
   model fast: 1806 clock-to-output values of 129 outputs moved by the early derate, by up to -0.0944 ns

   slow     setup                    132 ports, worst difference +0.0000 ns at sol_in_volt[12]
   slow     hold                     132 ports, worst difference +0.0000 ns at sol_in_res[19]
   slow     clock to output, max     129 ports, worst difference +0.0005 ns at amp_pb_data[56]
   slow     clock to output, min     129 ports, worst difference +0.3410 ns at sol_out_cur[21], not compared: the chip's hold checks take the fast model
   PASS handoff timing slow: every port's setup and hold slack and its clock-to-output max slack within 0.003 ns of derated flat timing
   fast     setup                    132 ports, worst difference +0.0000 ns at sol_in_volt[25]
   fast     hold                     132 ports, worst difference +0.0000 ns at sol_in_volt[19]
   fast     clock to output, max     129 ports, worst difference +0.1377 ns at sol_out_cur[21], not compared: the chip's setup checks take the slow model
   fast     clock to output, min     129 ports, worst difference -0.0004 ns at sol_out_cur[18]
   PASS handoff timing fast: every port's setup and hold slack and its clock-to-output min slack within 0.002 ns of derated flat timing
   PASS abstract: 265 signal pins on the edge, place and layer of the pin order, supplies on TopMetal1 alone, nothing on TopVia2 or TopMetal2

   PASS handoff constraints func_slow_signoff: reads alone, worst setup slack +0.1877 ns against sign-off's +0.188 ns, within 0.005 ns
   PASS handoff constraints shift_slow_signoff: reads alone, worst setup slack +0.2681 ns against sign-off's +0.268 ns, within 0.005 ns
   PASS handoff constraints func_fast_signoff: reads alone, worst hold slack +0.0758 ns against sign-off's +0.076 ns, within 0.005 ns
   PASS handoff constraints shift_fast_signoff: reads alone, worst hold slack +0.0758 ns against sign-off's +0.076 ns, within 0.005 ns

On the hand-off's own corner parasitics the same constraints give +0.1452
ns (func) and +0.1825 ns (shift) of setup at slow and +0.0802 ns of hold at
fast in both modes, printed and not compared.

Cause and fix
-------------

The first constraints check on this layout failed in shift mode, with
+0.2681 ns against sign-off's +4.692 ns. The constraints were right: the
timer's worst slack of a side takes every check of that side, and here the
worst is ``rst_n``'s recovery at a reset pin behind the test bypass, which
sign-off reports as its own recovery item (+0.268 ns), apart from its setup
item (+4.692 ns, ``rst_n`` into the synchronizer). On the release layout
the ``scan_en`` tree's +0.198 ns was worst in both, so they agreed. The
figure that the check compares with is now sign-off's worst over its setup,
recovery and output setup items (and hold, removal and output hold for the
fast corner), as the Makefile states.

Confirmed on sign-off r5's checkout
-----------------------------------

After sign-off r5 we ran the same four targets in r5's clean clone of
commit 574d06b, on r5's layout and its sign-off results. They took 719 s and
all passed with the lines above, digit for digit. The views are those of the
working build: the netlist, abstract, models, constraints, pin order and
slice script are identical files, the SPEF files differ only in their date
line, and the GDS only in the dates of its structures (1,260 of 176,667,088
bytes).

Not checked
-----------

The points that hand-off h2b lists as uncompared (the other side of each
clock-to-output table, loads under 7 fF, clock-tree latency arcs, the reset
ports, shift mode) stay uncompared.
