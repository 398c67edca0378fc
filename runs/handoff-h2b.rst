Hand-off h2b: derated timing models and standalone constraints
==============================================================

Hand-off h2b rebuilt the views of the release 1.0 layout (the one that
commit dbf6586 builds, unchanged) with the 1.1 hand-off scripts, at four
threads, and ran the three hand-off checks on them. It answers the two
findings of the review of 1.0 as a hand-off (H1 and H2 in the design
review) before the 1.1 layout exists, so that the checks are known to work
on a layout whose sign-off figures are fixed.

Timing models (H1)
------------------

The timer writes each corner's model without derates. ``flow/handoff.tcl``
now times every input's worst path with and without the constraints'
derates, in the same one-corner session, and adds the difference to that
input's setup and hold values. The clock-to-output tables get the same
treatment at each of their seven load points, on one side only: a model has
one table per arc, and the chip takes its setup checks from the slow model
and its hold checks from the fast one, so the slow tables carry the late
derate and the fast tables the early one.

.. code-block:: text

   model slow: 1806 clock-to-output values of 129 outputs moved by the late derate, by up to +0.2703 ns
   model fast: 1806 clock-to-output values of 129 outputs moved by the early derate, by up to -0.1008 ns
   model slow: 265 setup / 260 hold values raised by the derates, by up to 0.1766 / 0.1206 ns
   model fast: 265 setup / 260 hold values raised by the derates, by up to 0.0704 / 0.0494 ns

``make check-handoff-timing`` now holds each model to derated flat timing of
the netlist at its corner. A positive difference means the model's slack is
larger, that is, kinder.

.. code-block:: text

   slow setup 132 ports -0.0000 | hold 132 -0.0000 | clock to output, max 129 ports +0.0005 ns at sol_out_cur[10]
   slow clock to output, min 129 ports +0.3968 ns at sol_out_cur[28], not compared: the chip's hold checks take the fast model
   PASS handoff timing slow: every port's setup and hold slack and its clock-to-output max slack within 0.003 ns of derated flat timing
   fast setup 132 ports +0.0000 | hold 132 -0.0000 | clock to output, min 129 ports -0.0003 ns at amp_pb_data[27]
   fast clock to output, max 129 ports +0.1508 ns at sol_out_cur[30], not compared: the chip's setup checks take the slow model
   PASS handoff timing fast: every port's setup and hold slack and its clock-to-output min slack within 0.002 ns of derated flat timing

The tolerances come from the clock-to-output tables' curvature at the 10 fF
port load, which hand-off h1 bounded at 2.2 ps (slow) and 1.1 ps (fast)
without derates, 2.3 and 1.0 ps with them, rounded up to 3 and 2 ps.

.. list-table::
   :header-rows: 1

   * - Worst kinder model than derated flat timing
     - 1.0 models (h2)
     - 1.1 scripts (h2b)
   * - setup, slow / fast
     - 0.1766 / 0.0704 ns
     - 0.0000 / 0.0000 ns
   * - hold, slow / fast
     - 0.1184 / 0.0494 ns
     - 0.0000 / 0.0000 ns
   * - clock to output, slow max / fast min
     - 0.2079 / 0.0728 ns
     - 0.0005 / within 0.0003 ns, on the safe side

The check fails on both planted faults. ``TIMING_FAULT=kind`` makes both
tables of the first setup arc 5 ps kinder, and ``TIMING_FAULT=kind_output``
moves one clock-to-output arc 5 ps to the kinder side.

.. code-block:: text

   FAIL handoff timing slow: amp_pb_ready max slack 2.547 in the model, 2.542 flat
   FAIL handoff timing fast: amp_pb_ready max slack 3.072 in the model, 3.067 flat
   FAIL handoff timing slow: amp_pb_valid max slack 0.669 in the model, 0.664 flat
   FAIL handoff timing fast: amp_pb_valid min slack 0.906 in the model, 0.901 flat

Run on the 1.0 models, the new check fails at both corners with 129 ports
out of tolerance each, +0.2079 ns at ``sol_out_cur[30]`` being the worst.

Standalone constraints (H2)
---------------------------

``flow/handoff_constraints.tcl`` reads each mode's project constraints in a
timing session of the hand-off netlist and its parasitics and writes them
back with ``write_sdc``, so that the mean clock arrival of the port budgets
becomes a named reference pin. The pin of each clock is chosen over four
extractions (the hand-off's slow and fast sets and the nominal one at both
libraries). None of the written files sources a file or names the sign-off
command's procedures.

``make check-handoff-constraints`` loads each mode's file in an ``sta``
session that holds only the hand-off netlist, one SPEF, that file and the
kit's Liberty files, and runs it under strace, so that a read of any file of
the sign-off command fails it. Sign-off's corner sets are the nominal
extraction with its capacitance scaled by 1.12 and 0.88, so its figures are
compared on those sets, made from the nominal SPEF.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Sign-off r4
     - Standalone, sign-off's sets
     - Standalone, hand-off corners (printed only)
   * - func setup, slow
     - +0.205 ns
     - +0.2054 ns
     - +0.1747 ns
   * - shift setup, slow
     - +0.198 ns
     - +0.1956 ns
     - +0.0304 ns
   * - func hold, fast
     - +0.083 ns
     - +0.0828 ns
     - +0.0837 ns
   * - shift hold, fast
     - +0.077 ns
     - +0.0740 ns
     - +0.0815 ns

The tolerance is 5 ps. One reference pin per clock serves every corner,
where sign-off takes the register nearest the mean at each corner. On this
layout the ``clk`` pin lies within 3.5 ps of the mean in every extraction
tried and the ``ring_clk`` pin within 0.6 ps, and rounding adds 0.55 ps.
Each session's trace shows that it opened the two Liberty files, the
netlist, its SPEF, its constraints and the check script, and nothing else of
the project or the sign-off command.

The check fails on its three planted faults: constraints that still source
the sign-off command's file (all eight sessions fail), constraints without
their reference pins (the four comparisons fail, func setup reading −0.771
ns against +0.205 ns), and constraints that read the file through a command
that no text search finds (all eight fail, through the trace alone).

Unchecked and weak points
-------------------------

* The slow model's minimum clock-to-output and the fast model's maximum are
  not compared, and are up to 0.397 and 0.151 ns kinder than derated flat
  timing. The chip should take setup from the slow model and hold from the
  fast one, as the integration notes say.
* Below about 7 fF of load the slow model is kinder than flat timing, by up
  to 25 ps at 1 fF, because the timer's first table point already is. The
  check compares at 10 fF only.
* The clock-tree latency arcs and the transition tables of the models carry
  no derate and are not checked. ``rst_n`` and ``ring_rst_n`` are not
  compared, and shift mode has no model.
* The chip must not derate the models again: a chip-level derate would
  count the 5% twice on clock-to-output, which is pessimistic.
* On the hand-off's own slow corner, whose resistance is 17% above
  sign-off's sets, shift setup on ``scan_en`` reads +0.030 ns on this
  layout. With the 1.1 tree that path has about 15 ns of slack.
* The shift constraints run to 6.2 MB, since ``write_sdc`` lists every
  register of the crossing exceptions.
