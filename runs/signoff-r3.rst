Third whole sign-off run (incomplete)
====================================

Run r3 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
62792fb, the first layout after the layout review. It differs from r2's in
the RTL (array reads select by compare), the grid (Metal5 straps over the
SRAMs only), the shift constraints (``scan_en`` timed as an input) and the
flow (a budget for the ``scan_en`` tree, margins of 0.25 ns setup and 0.14 ns
hold, and last slacks read on sign-off's corner sets). The flow rebuilt every
stage from the checkout in about seven minutes at eight threads.

The run had not finished when this record was written, and it ended with the
session: DRC, the goals, the record of figures and the project's own checks
after it did not report, so r3 has no verdict. Every check that reported
passed except two, and both come from timing ``scan_en`` in shift mode. The
lines it printed, in part:

.. code-block:: text

   PASS  size         2 of 2 items passed, 47 s
   PASS  bench        15 of 15 items passed, 268 s
   PASS  placement    3 of 3 items passed, 269 s
   PASS  grid         7 of 7 items passed, 395 s
   PASS  coverage     3 of 3 items passed, 400 s
   FAIL  crossings    8 of 9 items passed, 605 s
           fail unlisted/shift: 4243 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to ...
   PASS  electrical   19 of 19 items passed, 875 s
   PASS  slack        39 of 39 items passed, 897 s
   PASS  equiv        6 of 6 items passed, 919 s
   FAIL  constrained  18 of 19 items passed, 1482 s
           fail crossings/shift: clk to ring_clk: no bound on the paths to u_ring_slave.u_acknowledge_sync.first_stage$_DFF_PP0_/SCE, ...
   PASS  clocks       16 of 16 items passed, 1483 s
   PASS  power        4 of 4 items passed, 1878 s
   PASS  rtl          7 of 7 items passed, 2243 s
   PASS  routing      6 of 6 items passed, 2393 s
   PASS  gatesim      22 of 22 items passed, 2519 s
   PASS  lvs          10 of 10 items passed, 2789 s
   PASS  mutants      2 of 2 items passed, 2967 s
   PASS  ir           2 of 2 items passed, 2979 s

Timing
------

The worst slacks, read from the run's timing reports by mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow
     - +0.205
     - +0.351
   * - func
     - fast
     - +2.352
     - +0.083
   * - func
     - typical
     - +1.801
     - +0.186
   * - shift
     - slow
     - +0.198
     - +0.336
   * - shift
     - fast
     - +4.442
     - +0.077
   * - shift
     - typical
     - +3.280
     - +0.174

Five worst setup paths, func mode, slow corner. Each is a square root
product stage or an SRAM read landing, where the time goes in the
multiplier's partial product tree and in the SRAM's clock-to-output:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
   * - +0.205
     - ``u_sqrt_cassie.stage9_estimate[13]``
     - ``u_sqrt_cassie.stage10_product_low[28]``
   * - +0.220
     - ``u_sqrt_cassie.stage9_estimate[13]``
     - ``u_sqrt_cassie.stage10_product_low[25]``
   * - +0.237
     - ``u_playback_0.u_macro`` (SRAM read)
     - ``buffer_landing[0][0]``
   * - +0.242
     - ``u_sqrt_cassie.stage9_error_less_one[3]``
     - ``u_sqrt_cassie.stage10_product_low[32]``
   * - +0.245
     - ``u_param_a.u_macro`` (SRAM read)
     - ``lane21_param_a[56]``

Five worst hold paths, fast corner. The scan enable's end points at the
history recorder's stamps come first in shift mode, and the data inputs of
the playback SRAM, whose fast-corner hold time is about 0.37 ns, in func mode:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Mode
     - Start
     - End
   * - +0.077
     - shift
     - ``scan_en``
     - ``u_history_recorder.pending_stamp[6][6]`` (SCE)
   * - +0.083
     - func
     - ``u_register_block.wdata_hi[1]``
     - ``u_playback_0.u_macro`` (data input)
   * - +0.083
     - shift
     - ``u_register_block.wdata_hi[1]``
     - ``u_playback_0.u_macro`` (data input)
   * - +0.083
     - func
     - ``u_register_block.wdata_hi[28]``
     - ``u_playback_0.u_macro`` (data input)
   * - +0.085
     - shift
     - ``scan_en``
     - ``u_history_recorder.pending_stamp[5][6]`` (SCE)

The flow read +0.127 ns setup and +0.102 ns hold on sign-off's corner sets
(``7_route_slack.rpt``). Sign-off's +0.205 ns and +0.077 ns lie within 0.08
ns and 0.025 ns of those, where r2 had a gap of 0.052 ns in hold in the wrong
direction. The flow now repairs hold to 0.14 ns on its nominal extraction,
which covers the 12% less capacitance of sign-off's fast set, and its setup
margin of 0.25 ns covers the 12% more of the slow set.

In shift mode the worst setup path is the ``scan_en`` tree, at +0.198 ns
against the 20 ns port budget at the slow corner. The tree is a chain of
3,682 buffers and inverters 73 deep, about 19.9 ns long: repair keeps it
within the budget, but it is far from the few nanoseconds that a balanced
tree would take, and it is the thinnest margin of shift mode.

Power and grid
--------------

The static drop with Metal5 straps over the SRAMs only is 0.07% on VDD
(0.84 mV worst) and 0.04% on VSS (0.54 mV worst), from the 770 and 784 feed
points, against 0.052% and 0.059% on r2's grid and the 3% limit. The grid
and power checks passed.

What failed
-----------

Both misses follow from timing ``scan_en`` in shift mode, which r2 held
constant there.

* ``constrained``, ``crossings/shift``: ``scan_en`` takes the scan ports'
  budget against both shift clocks, and the two pairs where one clock's
  budget meets the other clock's flops are false paths. The check reads them
  as crossings without a bound. A bound of one core period cannot hold a port
  with a 20 ns budget, so the item stands in ``signoff/pending`` as a tool
  row, and ``make report-scan-enable`` holds the tree's setup and hold against
  each clock instead (+0.218 ns and +0.355 ns on the flow's slow set, and
  -18.782 ns with its fault).
* ``crossings``, ``unlisted/shift``: with ``scan_en`` free, the capture paths
  of shift mode carry the same clock and reset crossings as func mode, and the
  ``[[crossing]]`` entries named func mode alone. The handshake entries now
  name both modes. The resets keep their func entry, and shift mode has an
  entry of scheme other of its own, since ``scan_mode`` bypasses the reset
  synchronizers there. ``signoff run signoff/homer_ame.toml --only crossings``
  on the same layout then passed, 10 of 10 items, with the shift reset entry
  listed as not verified.

What was not checked
--------------------

DRC, the goals, the record of figures, and the project's own checks after
the run did not report. The figures of ``runs/signoff.csv`` are still r1's,
since the run ended before ``--record`` wrote them.
