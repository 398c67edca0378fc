Hand-off constraints k1
=======================

Hand-off h3 gave the 1.1 layout a shift-mode constraints file of 6,139,432
bytes and 76,350 lines, and a functional one of 171,426 bytes. Both said
what the project's constraints say, but no chip team could read them. In k1
we rewrote ``flow/handoff_constraints.tcl`` so that each mode's file repeats
the project's constraints in their own order and with their comments. The
difference is that every value is resolved. We ran the two constraint
sessions again on a copy of the h3 views. The netlist and SPEF are h3's,
unchanged, and the rest of ``make handoff`` was not rerun.

What filled the files
---------------------

The old script read the mode's constraints on the routed views and wrote
them back with ``write_sdc``. ``write_sdc`` turns every collection into the
list of objects it holds. Lines below are counted by command, with
continuation lines counted under their command.

.. list-table::
   :header-rows: 1

   * - Command
     - Shift lines
     - Shift bytes
     - Func lines
     - Func bytes
   * - ``set_max_delay``
     - 37,467
     - 2,984,052
     - 9
     - 330
   * - ``set_false_path``
     - 37,467
     - 2,983,986
     - 9
     - 264
   * - ``set_input_delay``, ``set_output_delay``
     - 520
     - 94,860
     - 518
     - 94,270
   * - ``set_max_capacitance``
     - 448
     - 40,762
     - 448
     - 40,762
   * - ``set_driving_cell``, ``set_load``, ``set_max_transition``
     - 394
     - 32,818
     - 394
     - 32,818
   * - header of reasons, other commands
     - 54
     - 2,954
     - 56
     - 2,982
   * - total
     - 76,350
     - 6,139,432
     - 1,434
     - 171,426

Here is what the commands name. In shift mode, the four crossing exceptions
between ``clk`` and ``ring_clk`` name ``[all_registers -clock clk]`` and
``[all_registers -clock ring_clk]``. Each exception was written with all
18,731 registers (18,563 of ``clk`` and 168 of ``ring_clk``), one
``get_cells`` line each. That comes to 74,924 register names in 74,928
lines and 5,967,824 bytes, which is 97.2% of the file. Functional mode
bounds its crossings by clock, so its four exceptions take 12 lines. Both
files hold the rest:

* Every port's budget is on a line of its own, once for ``-max`` and once for
  ``-min``. That is 520 lines in shift, each repeating the 90-character
  ``-reference_pin`` phrase.
* The SRAM read-data limit ``[get_pins *u_macro/A_DOUT*]`` becomes one line
  for each of the 448 pins.
* ``[all_inputs]`` and ``[all_outputs]`` become 136 driver lines and 129 lines
  each of loads and transition limits.

The order was the timer's, not the project's. The exceptions' reasons were
gathered into a header away from their commands, and they still showed
``$async_bound`` and ``$core_registers`` unresolved.

Fix
---

The script now runs the mode's file one command at a time at the global
level, as ``read_sdc`` does, with its ``source`` of the sign-off
procedures, on the same four extractions as before. Execution traces record
each constraint command that the file calls at its own level, with its
arguments as the timer resolved them. They also record each object query
with the collection it returned. Calls from inside a procedure, such as
those of ``at_mean_arrival``, are left out.

The script then writes the file in the project's order, with the project's
comments where they stood. Each call is written as follows:

* A collection is written as the query that made it.
* A list built another way, such as the scan ports from the loop or
  ``at_mean_arrival``'s register clock pin, is written by name. The script
  queries those names again and stops if they give other objects.
* Variables and ``expr`` are replaced by numbers, rounded to 1 fs.
* The ``if`` of the built tree becomes its ``set_propagated_clock``.

A command in the file that is neither a constraint nor ``source``, ``set``,
``if``, ``for``, ``foreach`` or ``lappend`` stops the script. The timing
models' constraints are written from the same calls, without drivers, loads
and reference pins. The Makefile is unchanged.

The crossings of the new shift file:

.. code-block:: text

   # Crossings between the core and ring clocks
   # The functional crossings keep the bound of one core period that they have in functional mode, and no hold check,
   # since capture pulses one clock at a time. They start at registers, so that scan_en keeps its own check.
   set_max_delay 6.45 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
   set_max_delay 6.45 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
   set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
   set_false_path -hold -from [all_registers -clock ring_clk] -to [all_registers -clock clk]

The header of each file names the two reference pins, the same as h3's:
``lane[0].u_arc_lane.u_add_loop.stage3_result[18]$_DFF_P_/CLK`` for
``clk`` and ``u_ring_slave.u_frame_port.request_data[2]$_DFF_P_/CLK`` for
``ring_clk``. The mean arrivals printed by the sessions also match h3's
digit for digit (``clk`` 2.0369 ns slow and 0.8382 ns fast).

.. list-table::
   :header-rows: 1

   * - File
     - h3 (bytes, lines)
     - k1 (bytes, lines)
   * - ``homer_ame_shift.sdc``
     - 6,139,432, 76,350
     - 7,594, 122
   * - ``homer_ame_func.sdc``
     - 171,426, 1,434
     - 7,012, 115
   * - ``homer_ame_model.sdc``
     - 100,276, 1,168
     - 4,837, 90

Each session took about 4.5 minutes at two threads, with the two sessions
running side by side.

Same constraints
----------------

We read each old and each new file in a plain ``sta`` session with only the
hand-off netlist and the slow Liberty files, then wrote it back with
``write_sdc``. For all three files the old and new outputs are identical to
the byte: functional 169,707 bytes, shift 6,137,700 and models 98,664.

``make check-handoff-constraints HANDOFF_DIR=build/handoff`` passes 8 of 8.
Every slack is h3's to the last digit:

.. code-block:: text

   PASS handoff constraints func_slow_signoff: reads alone, worst setup slack +0.1877 ns against sign-off's +0.188 ns, within 0.005 ns
   PASS handoff constraints shift_slow_signoff: reads alone, worst setup slack +0.2681 ns against sign-off's +0.268 ns, within 0.005 ns
   PASS handoff constraints func_fast_signoff: reads alone, worst hold slack +0.0758 ns against sign-off's +0.076 ns, within 0.005 ns
   PASS handoff constraints shift_fast_signoff: reads alone, worst hold slack +0.0758 ns against sign-off's +0.076 ns, within 0.005 ns
   PASS handoff constraints func_slow_handoff: reads alone, worst setup slack +0.1452 ns on the hand-off's slow SPEF (sign-off +0.188 ns on its own)
   PASS handoff constraints shift_slow_handoff: reads alone, worst setup slack +0.1825 ns on the hand-off's slow SPEF (sign-off +0.268 ns on its own)
   PASS handoff constraints func_fast_handoff: reads alone, worst hold slack +0.0802 ns on the hand-off's fast SPEF (sign-off +0.076 ns on its own)
   PASS handoff constraints shift_fast_handoff: reads alone, worst hold slack +0.0802 ns on the hand-off's fast SPEF (sign-off +0.076 ns on its own)

The trace of each session lists the two Liberty files, the netlist, its
SPEF, its constraints and the check script, and nothing below
``/opt/signoff``. ``make check-handoff-timing`` also reads the functional
constraints, and it passes with the same lines as h3 at both corners. Its
model slack tables are identical files.

.. list-table::
   :header-rows: 1

   * - ``CONSTRAINTS_FAULT``
     - Result, k1 files
   * - ``source``
     - fail, 8 of 8 sessions: ``source /opt/signoff/sdc.tcl refused``
   * - ``latency``
     - fail, 3 of the 4 compared sessions. Func setup reads -0.0957 ns
       against +0.188 ns, and func and shift hold read -0.6959 ns against
       +0.076 ns. ``shift_slow_signoff`` passes (see below).
   * - ``hidden``
     - fail, 8 of 8 sessions: ``the session opened /opt/signoff/sdc.tcl``

The script's own stop was seen once. A copy of the functional constraints
with a ``set_port_fanout_number`` line, which the script has no form for,
ended the session with ``Error: ... no hand-off form for
set_port_fanout_number`` and exit status 1. That run loaded no SPEF.

What failed or went unchecked
-----------------------------

* The ``latency`` fault does not fail ``shift_slow_signoff``. The worst setup
  check of shift mode at slow is ``rst_n``'s recovery (+0.268 ns), which is
  bounded by ``set_max_delay -ignore_clock_latency`` and carries no
  reference pin. A reference pin taken away therefore moves only paths with
  slack to spare. h3's 6 MB file behaves the same way under this fault,
  with the same lines. For the shift mode, the check does not see a wrong
  port budget at slow.
* The check's count line now counts commands, not port edges: 10 input and
  10 output delays in func and 12 and 10 in shift, where h3 printed 260 and
  258. The Makefile's note on the tolerance still says that the written
  constraints are rounded to 0.1 ps. They now carry the project's values,
  and the 5 ps tolerance was left as it is.
* The script's stop only sees the file's top-level commands. A constraint
  command missing from its list but called inside an ``if`` or ``for`` body
  would be dropped without a word. The ``write_sdc`` comparison above covers
  this for today's constraints, but it was run once here and is not part of
  the flow.
* The timing models were not rebuilt. Their constraints file changed its
  text but not its meaning (see the ``write_sdc`` comparison), and the
  models and ``flow/handoff.tcl`` are unchanged. GDS, abstract, SPEF and
  pin order were not rebuilt either.
* The new files were read only in OpenSTA. No other timer was tried. Like
  h3's files, they need the hand-off netlist for their reference pins and
  the ``all_registers`` queries.
* As the target does, the check ran four ``sta`` sessions at a time, pinned
  to four cores.
