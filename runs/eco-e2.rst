ECO e2: ECO 2 on the release 1.2 layout
=======================================

Run e2 is ``make eco2`` on release 1.2's routed DEF, the database that the
frozen flow and ECO 1 rebuild, followed by ``make eco2-checks``. The start
check passes only on a DEF with sign-off r8's SHA-256 (302b10984dc4b71d…).
ECO 1 ran again first, since its patch script gained an option, and gave
that same file. The patched RTL synthesizes with the frozen script, and the
stage takes about two minutes at eight threads.

Scope
-----

The patch compares every register and, new in ECO 2, the enable of every
clock gate of the patched synthesis with the start layout's netlist, over
2,048 random draws with ``scan_en`` low:

.. code-block:: text

   registers added 0, register inputs changed 5, gates 28
   changed u_ring_slave.u_frame_port.bad_address$_DFFE_PP0P_ D
   changed u_ring_slave.u_frame_port.done$_DFFE_PP0P_ D
   changed u_ring_slave.u_frame_port.refused$_DFFE_PP0P_ D
   changed u_ring_slave.u_frame_port.request$_DFFE_PP0P_ D
   changed u_ring_slave.u_frame_port.u_gate_read_data.u_cell GATE

These are the plan's five inputs and nothing else. Without the clock gates
in the comparison the read data's enable would be missed, and the layout
would still load ``read_data`` in the middle of a frame. The stage removed
the 12 cells of the old cones, added the 28 gates and one buffer, moved no
cell, and routed 48 nets again. The new cells lie in an area of 226 x
57 um around the frame port's flops.

.. code-block:: text

   eco: repair may change 35 cells and 50 nets
   eco: 48 nets routed again, 272171 cells against 272162 at the start
   eco: clock net clknet_leaf_18_ring_clk redrawn, 52.67 um
   eco: 1 of 6657 clock nets redrawn
   eco: 12 start cells removed, 29 cells added apart from fill

The buffer is the repair's guard on a net ahead of reset pins. The new
enable reads the ring reset synchronizer's output, so that net became the
ECO's, and the repair put its three loads (the test bypass of the ring
reset, the next flop's scan input and the new gate) behind a
``sg13g2_buf_8``.

The stage now lists clock nets whose wires change, which ECO 1's did not.
The router redrew one, the ``ring_clk`` leaf of ``request``, with a detour
of a few micrometres through Metal3 and Metal4 beside the new cells. The
``clk`` tree kept every wire, and the own clock check reads the same
arrivals on both layouts within 1 ps.

Equivalence
-----------

``make eco2-equivalence`` first took release 1.1's synthesis hints for the
patched netlist, as ECO 1's target does. The proof ended undecided after
1,194 s, with 61 registers of the lane's reciprocal stage paired with
nothing and 119 compare points left (the prover's lines are in the tools
record "Equivalence of the netlists with the RTL", section ECO 2 proofs).
With the hints of the ECO's own synthesis,
which comes from the same RTL as the proof's reference, both proofs pass:
the patched netlist in 131 s and the ECO's routed netlist in 297 s. The
target now takes those hints.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (ECO 1)
     - ECO 2
   * - Flow setup and hold slack after the stage
     - +0.113, +0.107 ns
     - +0.113, +0.107 ns
   * - Router violations
     - 0
     - 0
   * - Cells added, removed, moved
     -
     - 29, 12, 0
   * - Clock nets redrawn
     - 19 (by ECO 1)
     - 1 (a ``ring_clk`` leaf)
   * - Mean ``clk`` arrival at registers, own check, slow and fast
     - 1.913, 0.943 ns
     - 1.913, 0.943 ns
   * - Utilization at placement without fill
     - 65.3%
     - 65.4%

Every own check passed on the ECO 2 layout: floorplan, routed flow, slices
(8,914 bits on their sites), clock (18,740 sinks), scan shift through all 16
chains with unchanged lengths, the four-state reset check on the routed
netlist and on the patched RTL, and equivalence.

The bench's new case fails on release 1.2's RTL and passes on the patched
one. On 1.2 the ring run stops at its error limit of 12:

.. code-block:: text

   field=ring_dout B4-B7: frame state, closes 4 clk edges from B8: read 3002, then a status frame 1 idle bytes later: read bytes e12d3c4b mix the last completed read e1d2c3b4 and this read 1e2d3c4b
   field=ring_dout B4-B7: frame state, strobe -28 clk edges from B8: read 1160, then a status frame 1 idle bytes later: status 84 with read bytes c57e5aa6 (last completed read c57e5aa6, this read 3a81a559)
   field=ring_dout B8: frame state, strobe -34 clk edges from B8: read 1160, then a read frame 1 idle bytes later: BUSY and DONE together in status 86

and the reset_core run fails 8 times, at each of B4 to B7 in two phases:

.. code-block:: text

   field=ring_dout B8: core reset seen at status byte 4, phase 0.25: read 1160, then a status frame: status a8 shows REFUSED, but the ring side first saw the core reset at the edge that acts on B4

Five mutants of the hold were tried by hand on the ring and reset_core
runs, and each fails one of them: the window as bytes 5 to 7 or 4 to 6, no
hold on the read data's gate, on the acknowledge or on the refusal. The
last one survived the first version of the bench, which had no core reset
in the window, and the reset_core case was added for it.

What was not run here: the sign-off command on this layout (sign-off r9),
and the bench case of a register read waiting behind an access cut off by a
ring reset, which the review lists (F6).
