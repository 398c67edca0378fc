HOMER-AME integration notes
===========================

HOMER-AME is one flat ``homer_ame`` block on IHP SG13G2, built with one arc
lane. It sits in the simulation strip between the network solver and the
amplifier interface. Every 2 us step the solver sends each pole's Thevenin
equivalent over the north edge and takes its arc current back 27 cycles
later. The amplifier interface sends the relay's trip and close inputs and
takes the playback stream on the south edge, and the host reaches every
register and memory over the configuration ring on the west edge.

The figures below are those of release 1.1, whose layout commit 574d06b
builds and the whole sign-off run r5 judged. The views of hand-off h3 are
built from the same layout. The README gives the sign-off verdict of each
release and every item that stays open.

Release 1.1 changes what the chip sees in three ways against release 1.0.
The block draws 32.0 mW at the typical corner on the workload where release
1.0 drew 94.1 mW, since 275 clock gates stop the control units' held
registers. The gates sit high in the clock tree, so the mean clock arrival
of ``clk`` rises from 1.712, 1.094 and 0.741 ns to 1.975, 1.287 and 0.887 ns
at the slow, typical and fast corners. ``scan_en`` reaches its 19,011 pins
through a tree of five levels in place of 1.0's chain, which leaves the
tester's shift budget most of its 20 ns (see Scan). The pins, outline, grid
and SRAMs do not change.

Release 1.2 (ECO 1)
-------------------

Release 1.2 is release 1.1's layout with ECO 1, which changes three things
that the chip's software sees. Pins, outline, grid, SRAMs and the clock tree
stay as they are, and every other outcome at the ports and registers is
release 1.1's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1 (revision 0)
     - Release 1.2 (revision 1)
   * - empty playback sample on ``amp_pb_data``
     - {0x7FC00000, 0x7FC00000}
     - {0x00000000, 0x00000000}
   * - ``STATUS`` (0x0002) bit 8
     - reads 0
     - ``PB_EMPTY``, sticky, write 1 to clear
   * - ``CONFIG`` (0x0001)
     - 0x00000001
     - 0x00000101, bits 15:8 the revision

Software tells the two releases apart by one read of ``CONFIG`` bits 15:8,
and takes the lane count from bits 1:0 alone. ``PB_EMPTY`` says that at
least one empty sample was taken since it was last cleared. It names neither
the pole nor the step, and a sample stored as all zeros (a pole at V = +0)
looks the same on the stream, so software that needs to know which pole was
empty must check the solver's words itself. A clear written in the ring
handshake of a take may leave the bit either way. The interface
specification gives the exact edges (Playback, Empty samples and
``PB_EMPTY``).

Sign-off r8 judged the release 1.2 layout, and its release run passed. The
figures in the sections below are release 1.1's and hold for release 1.2,
since ECO 1 keeps pins, outline, grid, SRAMs and the clock tree's cells,
with four differences. The block draws 32.08 mW at the typical corner on the
workload (1.1: 32.03 mW), and the worst hold slack is +0.067 ns at a
playback SRAM's data input (1.1: +0.076 ns). The router redrew the wire
from the ``clk`` pin to the tree's first buffer, so the mean clock arrival
of ``clk`` is 1.992, 1.303 and 0.901 ns at the slow, typical and fast
corners, 14 to 18 ps later than 1.1's. Four scan chains are longer (see
Scan). The views of release 1.2 are those of hand-off h4, and their timing
models carry the new arrivals.

Release 1.3 (ECO 2)
-------------------

Release 1.3 is release 1.2's layout with ECO 2, which changes when the ring
slave takes the end of an access. The B4 to B7 and the status byte of every
frame now show one state of the slave. In release 1.2 a status or read
frame that passed while a waiting access ended could show ``DONE`` with the
bytes of the previous read, ``BUSY`` together with ``DONE``, or a word made
of two reads' bytes.

Software that sends status frames until ``DONE`` or ``REFUSED`` and takes
B4 to B7 of the frame that shows ``DONE`` reads the right word on release
1.3, where on 1.2 it could take a wrong one with no sign. An access may end
up to 4 ring cycles later than on 1.2, so the host can need one status frame
more, and an access takes 3 to about 10 ring cycles plus the core's wait
for its resource. Nothing else at the ports or registers changes. ``CONFIG``
reads revision 1 on both, so software can't tell 1.2 from 1.3 by a register.

ECO 2 keeps pins, outline, grid, SRAMs, the clock tree's cells and every
flop, and the scan chains are those of release 1.2. The figures of release
1.2 above hold for release 1.3, and sign-off r9 judged its layout.

Outline and neighbours
----------------------

The die is 4205.76 x 1058.40 um (4.451 mm\ :sup:`2`) around a core of
4200.96 x 1050.84 um, fixed at RTL freeze from 113,955 synthesized cells at
61.96% starting utilization (rtl-freeze). The core lies 2.40 um inside the
die on the west and east edges and one row, 3.78 um, on the north and south
edges. Routed, the cells and SRAMs take 65.3% of the core without fill
(sign-off r5; 65.9% at release 1.0). Every place below is given from the die's lower left
corner.

The network solver abuts the north edge and the amplifier interface lies to
the south. On the west edge the block connects to the previous and next
slave of the configuration ring and to the tester's scan ports. The east
edge has no pins, and the specification names no neighbour there.

Pin order
---------

The block has 265 signal pins. ``make handoff`` writes them as the pin order
view ``build/handoff/homer_ame_pins.csv``, one line a pin with its edge, its
place along the edge in um, its layer and its direction. The abstract carries
the same shapes. The floorplan script places each group as one row in the
order below, centred in its gap. Places are the pin centres in the abstract of
hand-off h3, the same as at release 1.0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer, pitch
     - Group, in order
     - Pins
     - Place (um)
   * - north
     - Metal4, 0.96 um
     - ``sol_step``, ``sol_in_valid``, ``sol_in_pole``, ``sol_in_volt``,
       ``sol_in_res``, ``sol_out_valid``, ``sol_out_pole``, ``sol_out_cur``,
       each bus from bit 0 west to east
     - 111
     - x 1592.64 to 1698.24
   * - north
     - Metal4, 0.96 um
     - ``clk``, ``rst_n``, in the gap between the two parameter SRAMs
     - 2
     - x 2514.24 and 2515.20
   * - south
     - Metal4, 0.96 um
     - ``amp_trip``, ``amp_close``, ``amp_pb_ready``, ``amp_pb_valid``,
       ``amp_pb_data``, each bus from bit 0 west to east
     - 98
     - x 1588.80 to 1681.92
   * - west
     - Metal3, 2.52 um
     - from north to south ``ring_clk``, ``ring_rst_n``, ``ring_frame_in``,
       ``ring_din``, ``ring_frame_out``, ``ring_dout``, ``scan_en``,
       ``scan_mode``, then ``scan_in[n]`` and ``scan_out[n]`` in pairs for
       n = 0 to 15, each bus from bit 0 north to south
     - 54
     - y 594.72 down to 461.16

Metal4 pins are 0.20 um wide and reach 0.72 um into the block, and Metal3
pins are 0.20 um tall and reach 0.72 um in. The solver and amplifier gaps sit
at the lane's west end, next to the control region. The west pins lie
between the two SRAM rows.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Reaches
   * - ``clk``
     - 155 MHz, 6.45 ns
     - 40 ns
     - everything but the ring side of the ring slave, SRAMs included
   * - ``ring_clk``
     - 25 MHz, 40 ns
     - 40 ns
     - the ring side of the ring slave, 168 registers

In functional mode the two clocks are asynchronous. The only crossing is the
ring slave's request and acknowledge handshake through two-flop
synchronizers, bounded to one core period. In scan shift the tester drives
both clock pins from one 40 ns clock in phase (see Scan). Both modes take
0.2 ns setup and 50 ps hold uncertainty and a 5% derate on cell and wire
delays.

The table gives the insertion delay from the clock port to the registers
(mean, with the spread in parentheses) and the offsets of the port registers
from that mean. They come from our routed clock check
(``make check-clock-routed``) on the 1.1 layout, which uses one nominal
extraction for both corners, so they are estimates. Sign-off r5, on its own
corner sets, put the mean arrival at the registers at 1.975 ns on ``clk`` and
1.176 ns on ``ring_clk`` at the slow corner, 1.287 and 0.767 ns at typical,
and 0.887 and 0.531 ns at fast. Its worst port register lies 0.098 ns from
the mean at the slow corner, against a limit of 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Clock, sinks
     - Slow (ns)
     - Fast (ns)
     - Port register offsets, slow / fast (ns)
     - Offset limit of sign-off
   * - ``clk``, 18,556 registers
     - 1.897 (1.802 to 2.040)
     - 0.928 (0.865 to 1.031)
     - -0.085 to +0.077 / -0.062 to +0.076, 249 registers
     - 0.300 ns
   * - ``clk``, 7 SRAMs
     - 1.875 (1.816 to 1.943)
     - 0.926 (0.872 to 0.997)
     -
     -
   * - ``ring_clk``, 168 registers
     - 1.147 (1.120 to 1.173)
     - 0.547 (0.531 to 0.568)
     - -0.027 to -0.002 / -0.012 to -0.001, 18 registers
     - 0.800 ns

Every port budget counts from the mean clock arrival at the block's
registers, and leaves the neighbour a share of the period for its own
clock-to-output, wire and setup.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
     - Outside (functional)
     - Outside (shift)
   * - ``sol_*``
     - ``clk``
     - 40%
     - 2.58 ns
     - 16 ns
   * - ``amp_*``
     - ``clk``
     - 45%
     - 2.90 ns
     - 18 ns
   * - ``ring_*``, and ``scan_in[15]`` and ``scan_out[15]``
     - ``ring_clk``
     - 50%
     - 20 ns
     - 20 ns
   * - ``scan_in``, ``scan_out`` of chains 0 to 14
     - ``clk``
     - 50%
     - 3.225 ns
     - 20 ns

These budgets assume that the chip's tree clocks the neighbours' registers
at the mean arrival at the block's registers, that is, one insertion delay
after the block's ``clk`` pin at each corner. The minimum delays are 0, so
the block's hold checks assume that no neighbour output changes before that
instant. Sign-off times the ports with a ``sg13g2_buf_4`` driver at every
input and 10 fF at every output, and holds output edges to 0.4 ns. The
timing models count their arcs from the clock pins, so they hold the
insertion delay. In sign-off r5 the worst setup slack at the slow corner was
+0.188 ns in the functional mode, and the shift mode's worst was +0.268 ns
of recovery where ``rst_n`` reaches the reset pins through the test bypass.
The worst hold slack at the fast corner was +0.076 ns in both modes, at a
playback SRAM's data input.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Sampled by
     - Clears
     - Minimum length
   * - ``rst_n``
     - ``clk``, two flops, and the ring side's copy of the core reset
     - the core, with the lanes, sequencer, recorder, streamer and registers
     - 320 ns, with both clocks running
   * - ``ring_rst_n``
     - ``ring_clk``, two flops
     - the ring slave
     - 320 ns, with both clocks running

Both resets are active low. 320 ns is 8 ``ring_clk`` cycles and 50 ``clk``
cycles, and covers both synchronizers, the ring side's copy of the core reset
and one handshake. No order is required. At power-up both are held low
together, and each may also be asserted alone. During a core reset alone the
ring slave keeps passing frames and answers with ``CORE_RESET``. A ring reset
alone leaves the core and its traffic running. Memory contents survive every
reset. The solver ports, relay inputs and strobe accept their first word at
the third rising edge of ``clk`` after ``rst_n`` rises, and the ring takes its
first frame byte at the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises (see the interface document, section Resets).

The reset pins may be driven asynchronously. Each is bounded to 6.45 ns from
its pin and has no hold check. ``scan_mode`` bypasses both synchronizers, so
it must be low in functional mode.

Supply and power grid
---------------------

The block has one supply, VDD and VSS. The SRAMs' array supply is on VDD.
The supply pins are vertical TopMetal1 straps over the full core height, a
VSS and VDD pair every 75.6 um.

Inside, Metal1 rails of 0.44 um run along the rows and reach the TopMetal1
straps through stacked vias. Metal5 straps of 2.0 um at 15.0 um pitch run
east to west over the SRAMs only, where they cross the SRAMs' upright Metal4
supply pins and tie them to TopMetal1. There are no Metal5 straps over the
logic (grid study g1).

TopMetal2 is the chip's. The block has no shape on TopVia2 or TopMetal2, and
its abstract no obstruction there. Sign-off assumes that the chip feeds the
block from east-west TopMetal2 straps, one VDD and one VSS every 75.6 um, at
the places below, and places a TopVia2 where each crosses a TopMetal1 strap of
its net. Each crossing is an ideal source in sign-off's static analysis, so
the drop up to the crossings is the chip's. The chip's straps must lie on
these places, or feed the block at least as densely. The block's straps are
4.0 um wide, sign-off assumes no width for the chip's, and k counts from 0.

.. list-table::
   :header-rows: 1

   * - Net
     - Block's TopMetal1 straps, x (um)
     - Chip's TopMetal2 straps, y (um)
     - Feed points
   * - VSS
     - 56, at 21.3 + 75.6 k up to 4179.3, from y 3.15 to 1054.84
     - 14, at 56.7 + 75.6 k up to 1039.5
     - 784
   * - VDD
     - 55, at 59.1 + 75.6 k up to 4141.5, from y 3.56 to 1054.84
     - 14, at 18.9 + 75.6 k up to 1001.7
     - 770

The specification allows 3% static drop on each rail for the chip and the
block together.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop
     - Left to the chip
     - Run
   * - VDD
     - 0.063% (0.75 mV)
     - 2.937%
     - sign-off r5
   * - VSS
     - 0.057% (0.69 mV)
     - 2.943%
     - sign-off r5

These figures rest on the power of the workload run (32.0 mW at the typical
corner, 1.20 V and 25 C, and the 6.45 ns period) and on ideal sources at the
assumed TopMetal2 crossings.

Scan
----

The block has full scan in 16 chains. No chain mixes the clocks.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops, release 1.1
     - Flops, release 1.2
   * - 0 to 8, 12, 13
     - ``clk``
     - 1,237 each
     - 1,237 each
   * - 9 to 11
     - ``clk``
     - 1,237 each
     - 1,238 each
   * - 14
     - ``clk``
     - 1,238
     - 1,244
   * - 15
     - ``ring_clk``
     - 168
     - 168

The scan check traced these lengths on the routed layouts of sign-off r8.
ECO 1 stitched each of its nine new flops into a chain just ahead of a
flop on the same clock-tree leaf, so the tester's patterns for release 1.2
need the new lengths.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, with no inversion. The
tester shifts both domains from one 40 ns clock, driven in phase onto
``clk`` and ``ring_clk``, and holds ``scan_mode`` high for the whole test.
Capture pulses one clock at a time. ``scan_mode`` is constant in both modes
of the constraints and bypasses the reset synchronizers. ``scan_en`` is high
during shift and is also the test enable of every clock gate. In the shift
mode it is timed as an input with 50% of the shift period (20 ns) against
``clk``, and it reaches the ring side's flops on a path between the two
in-phase clocks. Functional mode holds both controls low. ``scan_out`` has
no defined value outside scan, and the chip must not use it.

The scan check shifted all 16 chains through the routed netlist of the 1.1
layout with no wrong bit after sign-off r5. ``scan_en`` reaches its 19,011
pins through a tree of 3,634 buffers, 18 deep. On r5's extracted parasitics
with the shift constraints its insertion delay is 2.28 ns at the slow corner
and 0.47 to 1.07 ns at the fast corner, which leaves +16.50 ns of setup at
its pins at the slow corner and +0.454 ns of hold at the fast corner
(``make report-scan-enable``), so a tester may take up to about 36 ns of the
40 ns period for ``scan_en``. At release 1.0 the tree was a chain about 73
deep with +0.198 ns of setup.

SRAMs
-----

The block holds seven RM_IHPSG13_1P_256x64_c2_bm_bist, 784.48 x 118.78 um
each, 0.65 mm\ :sup:`2` together. The wrapper ties ``A_DLY`` high and holds
the BIST port inactive, so the BIST pins are tied off inside the block and
not reachable from outside.

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - Instances, west to east, each ending in ``u_macro``
   * - north
     - R0, pins facing south
     - ``lane[0].u_arc_lane.u_param_a`` and ``u_param_b`` (parameters),
       ``u_history_recorder.u_history_arc`` (arc history)
   * - south
     - MX, pins facing north
     - ``u_fault_sequencer.u_event_list`` (event list),
       ``u_history_recorder.u_history_contact`` (contact history),
       ``u_playback_streamer.u_playback_0`` and ``u_playback_1`` (playback)

The SRAM's Liberty limits its read data outputs to 6.4e-14 pF, which no load
meets. Our constraints hold those 448 pins to the 0.064 pF of its delay
tables, and chip-level timing must do the same.

Metal fill and density
----------------------

The block carries filler cells, without decap cells, but no metal fill.
Sign-off's DRC therefore did not check density (sign-off r2, r4 and r5). The chip's fill
covers the block's area, and density is judged on the chip.

Hand-off views
--------------

``make handoff`` builds the views from the routed layout into
``build/handoff``. Hand-off h2 built them from the release 1.0 layout, and
hand-off h2b built them again from that layout with the scripts of release
1.1, which derate the models and write standalone constraints. Hand-off h3
built the views of the 1.1 layout and confirmed them in sign-off r5's clean
checkout.

.. list-table::
   :header-rows: 1

   * - Views
     - Files
   * - layout, abstract (supplies on TopMetal1, obstructions on Metal1 to
       TopMetal1) and routed netlist
     - ``homer_ame.gds``, ``homer_ame.lef``, ``homer_ame.v``
   * - constraints of both modes, written by the timer so that they stand
       alone, and the functional ones without port drivers and loads that the
       timing models were written with
     - ``homer_ame_func.sdc``, ``homer_ame_shift.sdc``, ``homer_ame_model.sdc``
   * - parasitics at three corners and functional timing models at two
     - ``homer_ame_{nominal,slow,fast}.spef``, ``homer_ame_{slow,fast}.lib``
   * - pin order and slice placement script
     - ``homer_ame_pins.csv``, ``homer_ame_slices.tcl``

The routed block is extracted once with the kit's nominal rules. The slow
and fast parasitics scale that extraction's resistance, coupling and ground
capacitance by the median ratios of the kit's maximum and minimum rules to
nominal, 1.17, 1.11 and 1.15 at slow and 0.83, 0.89 and 0.85 at fast
(hand-off h1). Sign-off's own corner sets keep nominal resistance and move
capacitance by 12%, so the hand-off's parasitics are slightly more
pessimistic, by 17% in resistance and about 2% in capacitance.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Result, hand-off h3
   * - ``make check-handoff-timing``
     - every port's setup and hold slack of each model within 3 ps (slow)
       or 2 ps (fast) of derated flat timing of the netlist with that
       corner's SPEF, and the clock-to-output slack on the side that the
       chip times with that model
     - pass at slow and fast
   * - ``make check-handoff-abstract``
     - every pin of the abstract on the edge, place and layer of the pin
       order, supplies on TopMetal1 alone, nothing on TopVia2 or TopMetal2
     - pass, 265 pins
   * - ``make check-handoff-constraints``
     - each mode's constraints load in a session that holds only the hand-off
       views and the kit's Liberty files, and give sign-off's worst setup
       and hold slacks within 5 ps
     - pass, 4 of 4, against sign-off r5

The models carry the block's 5% derates. Setup and hold arcs hold the
derated margin of each input's worst path at both corners. The slow model's
clock-to-output tables carry the late derate and the fast model's the early
one, because a model has one table per arc: the chip takes its setup checks
from the slow model and its hold checks from the fast one, and must not
derate the model again. The other side of each table is kinder than derated
flat timing (up to 0.341 ns at slow and 0.138 ns at fast on the 1.1
layout), and so are loads under about 7 fF at slow, by up to 25 ps at 1 fF.
There is no timing model of the shift mode. Each corner's model is written
in a session that loads only that corner, so the fast model holds the fast
delays. ``rst_n`` and ``ring_rst_n`` are not compared, since their bound
counts without clock latency. The mode constraints name one reference pin
per clock for the mean clock arrival of the port budgets, chosen over the
hand-off's and sign-off's extractions, so they read in any SDC timer.

Estimates
---------

These figures rest on models rather than on the layout alone.

* SRAM timing and power come from the SRAM's own Liberty as the kit ships it,
  typical (1.20 V, 25 C), slow (1.08 V, 125 C) and fast (1.32 V, -55 C). The
  fast one is paired with the cells' fast Liberty at -40 C.
* The SRAM interior is not checked, since DRC and LVS treat the SRAMs as
  black boxes (sign-off r5).
* The power of 32.0 mW (sign-off r5) is taken at the typical corner (1.20 V,
  25 C) and takes its activity from the testbench's workload run, simulated
  without cell delays, so glitches are left out.
* The static drop (sign-off r5) rests on that power and on ideal sources at
  the assumed TopMetal2 crossings.
* The insertion delays and port offsets of our routed clock check use one
  nominal extraction for both corners, and the hand-off's corner parasitics
  are that extraction scaled (hand-off h1 and h2).

Not measured by any recorded run is the supply current by rail.
