Hand-off h1: corner parasitics and checks of the timing models and the abstract
===============================================================================

The hand-off views were built by ``make handoff`` from the routed layout of
sign-off run r2 (``RESULTS=build/runs/r2``), and the new checks
``check-handoff-timing`` and ``check-handoff-abstract`` were run on them.
Both pass on these views, and each failed on a spoiled copy of a view.

Corner parasitics
-----------------

The slow and fast SPEF used to be the nominal extraction with the header's
capacitance unit edited to 1.12 and 0.88 pF. Resistance stayed nominal at
both corners, and coupling moved with ground capacitance. The kit's
extraction rules for OpenROAD hold one model, the nominal one. The kit's
LibreLane directory holds minimum, nominal and maximum rules of another
calibration, and their median ratios to nominal are the corner factors:

.. list-table::
   :header-rows: 1

   * - Corner
     - Resistance
     - Coupling capacitance
     - Ground capacitance
   * - slow (maximum RC)
     - 1.17
     - 1.11
     - 1.15
   * - fast (minimum RC)
     - 0.83
     - 0.89
     - 0.85

``flow/extract.tcl`` now extracts the routed block once with the nominal
rules, then scales the extracted resistance, coupling and ground capacitance
in the database with ``adjust_rc`` and writes each corner's SPEF. Via
resistance is the technology LEF's (20 ohm a cut from Via1 to Via4) and
scales with the wires. The factors are ``HANDOFF_RC_SLOW`` and
``HANDOFF_RC_FAST`` in the Makefile.

The nominal SPEF is identical to sign-off's typical set of run r2 below the
header. Sign-off's own slow and fast sets of r2 are that typical set with
the capacitance unit at 1.12 and 0.88 pF, so they keep nominal resistance.
Against them, on a few nets and on all 134,899:

.. list-table::
   :header-rows: 1

   * - Net
     - Slow C (pF), ours / sign-off
     - Slow R (ohm), ours / sign-off
     - Fast C (pF), ours / sign-off
     - Fast R (ohm), ours / sign-off
   * - ``clk`` (port to root buffer)
     - 0.02733 / 0.02662
     - 216.6 / 185.1
     - 0.02020 / 0.02091
     - 153.6 / 185.1
   * - ``sol_in_volt[0]``
     - 0.00222 / 0.00216
     - 78.1 / 66.8
     - 0.00164 / 0.00170
     - 55.4 / 66.8
   * - ``amp_pb_valid``
     - 0.00165 / 0.00162
     - 75.9 / 64.9
     - 0.00124 / 0.00127
     - 53.8 / 64.9
   * - ``clknet_0__000928_``
     - 0.2223 / 0.2178
     - 1316 / 1125
     - 0.1666 / 0.1711
     - 934 / 1125
   * - ``_003362_`` (largest net)
     - 0.6640 / 0.6567
     - 3676 / 3142
     - 0.5087 / 0.5160
     - 2607 / 3142
   * - all nets, sum
     - 1645.0 / 1620.0
     - 29.84 / 25.51 Mohm
     - 1247.9 / 1272.9
     - 21.17 / 25.51 Mohm

Total capacitance per net is 1.7% above sign-off's at slow (median, range
-0.3% to +2.7%) and 2.2% below at fast (median, range -3.4% to +0.4%), since
ground capacitance moves more than coupling in the kit's corner rules.
Resistance is 17% above sign-off's at slow and 17% below at fast on every
net. The hand-off's corners are therefore a little more pessimistic than
sign-off's, in setup at slow and in hold at fast.

Timing models against flat timing
---------------------------------

``make check-handoff-timing`` times each corner's model as a cell in a small
wrapper, and the netlist flat with that corner's SPEF, in OpenSTA with the
same constraints: the functional ones without port drivers, with propagated
clocks and without derates. It compares every port's worst setup and hold
slack, and every output's maximum and minimum slack.

The first run failed by up to 0.19 ns outside the asynchronous resets. Three
causes were found:

- The model was written with the constraints' 10 fF port load, and the
  output tables start from that load, so a load read later counted twice.
  The model's constraints now leave out ``set_load`` as well as
  ``set_driving_cell``.
- The model's setup and hold arcs are scalars taken at an ideal input edge.
  With the buf_4 port driver the input and clock edges moved flat timing by
  up to 0.05 ns (hold at ``scan_in[1]``, outputs through the ``clk``
  driver), which the model can't follow, so the check times both views
  without the driver.
- The model's arcs carry no on-chip variation. Flat timing with the
  constraints' 5% derates is up to 0.19 ns tighter in setup (``amp_pb_ready``
  at slow), so the check times both views without derates, and the
  integrator must apply them (see below).

The tolerance is 3 ps. Setup and hold arcs agree to the Liberty's rounding
(10 fs). Clock-to-output is interpolated at 10 fF between table points of
1 and 23.4 fF, and the tables' curvature bounds that error by 2.2 ps at slow
and 1.1 ps at fast.

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Ports
     - Before (r2 views as first built)
     - After, worst difference
   * - slow
     - setup
     - 132
     - 0.186 ns at ``amp_pb_ready``
     - 0.0000 ns
   * - slow
     - hold
     - 132
     - 0.132 ns at ``amp_close[9]``
     - 0.0000 ns
   * - slow
     - clock to output, max / min
     - 129
     - 0.052 / 0.045 ns
     - 0.0006 / 0.0005 ns
   * - fast
     - setup
     - 132
     - 0.074 ns at ``amp_pb_ready``, the first listed (the worst outside the resets was not kept)
     - 0.0000 ns
   * - fast
     - hold
     - 132
     - 0.053 ns at ``scan_in[8]``
     - 0.0000 ns
   * - fast
     - clock to output, max / min
     - 129
     - 0.021 / 0.019 ns
     - 0.0003 / 0.0003 ns

The "before" column is the first run, with the models written with the port
load and timed with the derates. The check's lines after the fix:

.. code-block:: text

   slow     setup                    132 ports, worst difference -0.0000 ns at ring_din[5]
   slow     hold                     132 ports, worst difference -0.0000 ns at amp_close[10]
   slow     clock to output, max     129 ports, worst difference +0.0006 ns at amp_pb_data[63]
   slow     clock to output, min     129 ports, worst difference -0.0005 ns at amp_pb_data[23]
   slow     not compared: rst_n, setup slack 6.668360 in the model, 5.182117 flat
   slow     not compared: ring_rst_n, setup slack 6.864250 in the model, 6.012733 flat
   PASS handoff timing slow: every port's setup, hold and clock-to-output slack within 0.003 ns of flat timing
   fast     setup                    132 ports, worst difference +0.0000 ns at ring_frame_in
   fast     hold                     132 ports, worst difference -0.0000 ns at amp_trip[12]
   fast     clock to output, max     129 ports, worst difference +0.0003 ns at amp_pb_data[61]
   fast     clock to output, min     129 ports, worst difference -0.0003 ns at amp_pb_data[57]
   fast     not compared: rst_n, setup slack 6.551550 in the model, 5.928614 flat
   fast     not compared: ring_rst_n, setup slack 6.645010 in the model, 6.276464 flat
   PASS handoff timing fast: every port's setup, hold and clock-to-output slack within 0.003 ns of flat timing

``rst_n`` and ``ring_rst_n`` are not compared. They are bounded by
``set_max_delay -ignore_clock_latency``, which no model arc can express: the
model's recovery arcs count from the clock port and hold the clock tree's
latency, so its slack is larger by about that latency.

``TIMING_FAULT=setup`` moves the first setup arc of a copy of the model
0.5 ns later, and ``TIMING_FAULT=output`` the first clock-to-output table
(``amp_pb_valid``, rising). The check fails on each at both corners:

.. code-block:: text

   fault: the first setup_rising arc of the model 0.5 ns later
   slow     setup                    132 ports, worst difference -0.4559 ns at amp_pb_ready
   FAIL handoff timing slow: amp_pb_ready max slack 2.353 in the model, 2.809 flat (1 beyond 0.003 ns or unmatched in all)
   FAIL handoff timing fast: amp_pb_ready max slack 2.714 in the model, 3.189 flat (1 beyond 0.003 ns or unmatched in all)
   fault: the first rising_edge arc of the model 0.5 ns later
   slow     clock to output, max     129 ports, worst difference -0.4999 ns at amp_pb_valid
   FAIL handoff timing slow: amp_pb_valid max slack 0.277 in the model, 0.777 flat (1 beyond 0.003 ns or unmatched in all)
   FAIL handoff timing fast: amp_pb_valid max slack 1.802 in the model, 2.302 flat (1 beyond 0.003 ns or unmatched in all)

Abstract against the pin order
------------------------------

``make check-handoff-abstract`` reads the abstract LEF and the pin order that
``flow/pin_order.tcl`` writes. Every signal pin must have its shapes on the
edge, at the place along it and on the layer of the pin order, with its
direction. The supply pins must lie on TopMetal1 alone, and nothing may lie
on TopVia2 or TopMetal2, which belong to the chip.

.. code-block:: text

   macro homer_ame: 4205.76 x 1058.40 um, 265 signal pins, supplies VDD POWER, VSS GROUND
   obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   PASS abstract: 265 signal pins on the edge, place and layer of the pin order, supplies on TopMetal1 alone, nothing on TopVia2 or TopMetal2

.. list-table::
   :header-rows: 1

   * - ``ABSTRACT_FAULT``
     - Spoiled copy
     - Result
   * - (none)
     - 
     - pass
   * - ``layer``
     - first Metal4 pin on Metal5
     - fail: ``amp_close[0] on Metal5, the pin order Metal4``
   * - ``edge``
     - first west pin 8 um into the block
     - fail: ``ring_clk at inside 0.000, the pin order west 594.720``
   * - ``supply``
     - VDD's first port on Metal5
     - fail: ``supply VDD has 55 shapes on Metal5``
   * - ``obstruction``
     - TopMetal2 obstruction added
     - fail: ``obstruction on TopMetal2 at 0.00 0.00``

What failed or went unchecked
-----------------------------

- The models carry no on-chip variation and no input-edge dependence of
  setup and hold. At slow, flat timing with the block's 5% derates is
  tighter than the model without derates by up to 0.186 ns in setup, 0.132 ns in
  hold and 0.168 ns in clock-to-output (``sol_out_cur[7]``); a 5% derate
  on the model's delay arcs covers the last at chip level, not the first
  two. The buf_4 port driver moves port timing by up to 0.05 ns. Both are
  weaknesses of the models for integration.
- Sign-off's slow and fast parasitics keep nominal resistance, so the
  hand-off SPEF and sign-off's differ by 17% in resistance.
- The asynchronous resets are not compared, for the reason above.
- The shift mode has no timing model, and the check covers the functional
  mode only.
- ``make handoff`` was run with the routed layout of r2 taken as up to date
  (``make -o build/runs/r2/final.gds``); its flow stages were not rebuilt.
