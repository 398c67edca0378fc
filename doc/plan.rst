HOMER-AME specification
=======================

HOMER-AME is the breaker arc-model engine of the relay-test real-time
simulator. Once per 2 us simulation step the network solver sends the
Thevenin equivalent (V, R) of each of up to 48 breaker poles over the north
edge, and the block returns each pole's arc current within 36 core cycles.
Behind the current, every pole's arc conductance g is advanced by one exact
exponential step of the Mayr model below a per-pole current threshold, or of
the Cassie model above it. A fault sequencer opens and closes the contacts of
16 three-phase breakers from a timed event list and from the relay's trip and
close inputs. A history recorder logs what happened, a playback streamer
sends chosen poles' voltage and current south to the amplifier interface, and
a configuration ring slave on the west edge gives the host access to every
register and memory.

The block is one flat ``homer_ame`` on IHP SG13G2, clocked at 155 MHz
(6.45 ns) at the slow corner (1.08 V, 125 C). It is built with one arc lane
(``LANES`` = 1), which gives 113,955 cells and seven 256x64 SRAMs in a 4:1
outline with a core of 4200.96 x 1050.84 um. The ports, registers and every
outcome seen from outside are in the interface document, and the number
formats and algorithms in the arithmetic document. This page gives the structure, the
budgets and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instances
     - Role
   * - ``homer_ame``
     - 1
     - pin registers, core reset synchronizer, step-strobe tree, lane steering
   * - ``arc_lane``
     - ``LANES``
     - current and update pipeline, with its two parameter memories
   * - ``pole_state_file``
     - ``LANES``
     - the lane's 48 / ``LANES`` pole states in flops
   * - ``fault_sequencer``
     - 1
     - step and cycle counters, breaker state machines, event-list walker
   * - ``history_recorder``
     - 1
     - contact and arc event queues, two history rings
   * - ``playback_streamer``
     - 1
     - sample merge, two playback buffers, the valid/ready stream
   * - ``ring_slave``
     - 1
     - ring frames, the crossing to the core, block registers and the
       configuration bus
   * - ``fp_add``, ``fp_mul``, ``fp_recip``, ``fp_sqrt``, ``fp_compare``
     - in each lane
     - binary32 units of the arithmetic document
   * - ``sram_256x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     -
     - wrappers of the SRAM macro, the clock-gate cell and the synchronizers

The sizing parameter ``LANES`` is 1 to 3, and it sets the size. The
specification planned two lanes, about 105,000 cells and nine SRAMs. The
first synthesis gave 188,111 cells at two lanes and 113,574 at one, so we set
``LANES`` to 1 (see the run record of the first synthesis). Pole p is always
processed by lane p mod ``LANES``, so each lane owns 48 / ``LANES`` poles and
a full step issues in 48 / ``LANES`` cycles.

Lane pipeline
-------------

A lane never stalls. Each word entering it leaves as exactly one current
word, 27 cycles after the edge that samples it, which leaves 9 cycles of the
specification's 36 for timing closure. The table counts edges from the one
that samples the word into the input pin register.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Edge after sampling
   * - input pin register
     - 1
     - 0
   * - pole-state read and operand select
     - 1
     - 1
   * - recip(g): unpack and seed 1, Newton step 2, Newton step 4, round 1
     - 8
     - 9
   * - R + r
     - 3
     - 12
   * - recip(R + r)
     - 8
     - 20
   * - V * y
     - 3
     - 23
   * - transport to the lane's north pin gap
     - 3
     - 26
   * - output pin register
     - 1
     - 27

The lane then computes the arc voltage for playback and the new
conductance. The Cassie branch is the longer one: G = \|i\| u_inv, G\ :sup:`2`,
g\ :sup:`2` - G\ :sup:`2`, a\ :sup:`2` times that, the sum and the square
root take 3 + 3 + 3 + 3 + 3 + 16 cycles after the current, and the floor and
the event compare one more. The state is written back at edge 58 in every
case, so the Mayr branch is delayed to match. The parameter word is read from
the lane's two macros so that it lands two stages before its first use, and
its 128 bits are not carried through the reciprocal chain.

A full step sends 48 / ``LANES`` words a lane. At ``LANES`` = 1 its last
current leaves 47 + 27 = 74 cycles after its first word is sampled. The
step limit is the formula 48 / ``LANES`` + 35, which is 83 at one lane, but
the locked figure of 59 was set for two lanes and stays open until it is set
anew.

Memories
--------

At ``LANES`` = 1 the block has seven memories, all
RM_IHPSG13_1P_256x64_c2_bm_bist, 784.48 x 118.78 um (0.093 mm\ :sup:`2`)
each and 0.65 mm\ :sup:`2` together. Each further lane adds its two
parameter memories, so the planned two lanes would have had nine, 0.84
mm\ :sup:`2`. The wrapper ties A_DLY high and holds the BIST port inactive.

.. list-table::
   :header-rows: 1

   * - Instances
     - Use
   * - 2 per lane
     - parameters, read together as one 128-bit word at {set, local pole}
   * - 1
     - event list
   * - 2
     - contact history and arc history rings
   * - 2
     - playback buffers, one for even and one for odd steps

The read path sets the placement of every memory. At the slow corner the
macro's clock-to-data is 5.15 to 5.46 ns with the output loads we expect. Of
the 6.45 ns cycle, 0.2 ns goes to setup uncertainty and about 0.27 ns to the
5% derate on the macro's delay, which leaves about 0.5 ns for the wire to the
first flop and its setup. So every data output goes straight into a landing
flop placed at its pin, and no logic stands between them. Address and write
data have most of a cycle to spare. All signal pins of the macro lie on one
long edge in Metal2, so each macro faces that edge toward the logic.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk``
     - 6.45 ns
     - everything except the ring side of ``ring_slave``
   * - ``ring_clk``
     - 40 ns
     - the ring side of ``ring_slave``
   * - both in scan shift
     - 40 ns
     - the chains of their own domain

The clocks are asynchronous in functional mode. In scan shift the tester
drives both clock pins from one 25 MHz clock in phase, so ``scan_en`` takes
its budget against ``clk`` alone and reaches the ring side's flops on a timed
path between clocks of one phase. Capture pulses one clock at a time, so the
functional crossings keep their bound in shift mode too.

The only crossing is the ring slave's four-phase
request and acknowledge handshake. Each direction passes one level through
``sync_2ff``, and the address, data and direction stay unchanged while the
request is high. Every crossing and both reset inputs are bounded to one core
period by set_max_delay.

Each domain has its own ``reset_sync``. It samples the reset pin with two
flops of its clock, so both the assertion and the release of the internal
reset are synchronous to the clock. We chose synchronous assertion so that no
control register can change near a clock edge and violate an SRAM pin's setup
or hold window, which would put the memory contents at risk when the reset
pin falls. The internal reset then drives the asynchronous reset pins of the
valid, state and control flops, and the recovery and removal checks time it.
``scan_mode`` bypasses both synchronizers.

The ring side keeps its own copy of the core reset. It is cleared at once by
the ``rst_n`` pin and released by two ``ring_clk`` flops, and then passes
through two more ``ring_clk`` flops that ``rst_n`` does not clear. Only that
last output reaches the ring state machine, so the ring logic never sees the
asynchronous edge directly. The minimum reset of 320 ns (8 ring cycles) covers
the two synchronizer stages on either clock, these four flops and one
handshake.

Clock gating and scan
---------------------

A lane is busy 48 / ``LANES`` of every 310 cycles (48 at one lane), so its
data registers are clock-gated in stage groups with ``clock_gate`` around
sg13g2_slgcp_1. A group's enable is the OR of the valid bits entering each of
its stages, so the last words of a step drain through the group. The valid bits and every write enable stay on
the free-running clock. The gate's test enable is ``scan_en``.

The control units hold most of their registers for many cycles. A pole-state
entry changes about once a step, a pending stamp once per contact event and a
delay register only on a ring write. Clocked in every cycle, these registers
took 58 mW of release 1.0's 94 mW, and their share of the clock tree 24 mW
more (measurement m1). So each such group has its own ``clock_gate``, whose
enable is exactly the group's load condition. Every register holds the same
value in every cycle as it did at release 1.0, and the gate is the only path
that holds it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Gated groups
   * - pole-state file
     - 97
     - each entry's state, each entry's in-flight count, ring read data
   * - fault sequencer
     - 52
     - each breaker's timer and state, open delay and close delay; step count,
       list pointer, held event, ring read data
   * - history recorder
     - 85
     - each pending entry's stamp and kinds, the 32 arc queue entries, the four
       ring pointers, ring read data
   * - playback streamer
     - 25
     - the 16 sample FIFO and 5 prefetch entries, remaining poles, the two
       halves of the pole selection, ring read data
   * - ring slave
     - 16
     - on ``clk`` the captured access, decoded target, response, write data
       high half, ``g_open``, ``g_ext``, ``g_min`` and read data high half; on
       ``ring_clk`` the frame address and data bytes, the held request and the
       read data

Some registers stay on the free-running clock. Valid bits, handshakes, state
machines, counters and pulses change often, or are the enables themselves.
Port registers and SRAM landing flops load in every cycle. The input and
write stages of the recorder and the streamer also load in every cycle, and a
gate on their valid would change what they hold in idle cycles, so the RTL
would no longer be provably equal to release 1.0's. The pole-state file's
contact flags stay too, since synthesis keeps one flop for the three poles
of a breaker and per-entry gates would split them. Groups of fewer than about
six bits are not worth a gate.

A gate in front of registers with an asynchronous reset is also opened by
that reset. A reset that is low from power-up has no falling edge in
simulation, so without this the registers would take their reset value only
at a clock edge, which the gate withholds. The gates take the reset from the
synchronizer's last flop, without the test bypass, so that the reset pin
reaches nothing but flops and synchronizers. At the edge where the reset
ends the gate is still open, so the removal check at those registers, which
sign-off times, keeps that edge inside the reset.

Full scan has 16 chains, 15 on ``clk`` and one on ``ring_clk``. The flops are
swapped to scan flops after the floorplan and stitched by placement after a
first global placement. No chain mixes the clocks, and no chain ends on a
synchronizer's first stage.

Scan enable distribution
~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` reaches every scan flop and every clock gate's test enable,
19,011 pins at release 1.1. In shift mode the tester drives it with the scan
ports' input budget, half of the 40 ns period, so the tree and the pins'
setup time have 20 ns. We design the tree for an insertion delay of at most
5 ns at the slow corner, which keeps at least 15 ns of that budget in hand.
Repair, which trades any slack it sees for smaller cells and rebuilds the
tree as it does, gets 3.5 ns (``SCAN_ENABLE_BUDGET``), so that what it
leaves still meets the target. At the fast corner the tester's minimum
delay is 0 at the mean clock arrival, which is 0.74 ns after the clock pin
at release 1.0 and 0.89 ns at 1.1 (sign-off r4 and r5). A pin whose clock
comes later than that mean needs the tree's own insertion to exceed the
difference by the hold time and 50 ps of uncertainty. The tree meets this by
its depth, without delay cells (at least 0.47 ns of insertion at the fast
corner in sign-off r5).

The kit limits every output to 8 loads, so the tree has five levels
(8\ :sup:`5` = 32,768 covers 19,011 pins). ``flow/scan_enable_tree.tcl``
builds it right after global placement. It takes the pins on the port's net,
halves them along the wider side of their bounding box until each group
holds 8, puts a buffer at each group's centre, and does the same with those
buffers, level by level, up to one root at the middle of the core. Leaves are
``sg13g2_buf_2``, then ``buf_4``, ``buf_8`` and ``buf_16``. Every register pin
is then five buffers from the root, and its insertion delay differs only by
wire. A clock gate's clock pin sits high in the clock tree, about 1.1 ns
before the registers' at the slow corner, so the gates' test enables join one
level up, beside the leaf buffers. A ``buf_16`` beside the west pin drives the
root, so the tester's driver sees a short wire and not the 2 mm to the middle.
Repair afterwards adds repeaters on the long upper wires. The placer's own
repair, which runs while ``scan_en`` is held at 0 and has no timing for it,
must not touch the net, so it is kept whole until the tree is built
(measurement m1 found a chain 118 deep from that repair).

At 8 loads a buffer the tree needs at least 2,377 + 298 + 38 + 5 + 1 = 2,719
buffers. Half of release 1.0's 3,682 would need more than 10 loads on each
leaf buffer, so that count can't be reached within the kit's fanout limit.
The script places 2,720, and repair adds about 900 on the long upper wires
and to speed the tree up to its budget. Routing's repair adds a few more
(3,634 on the layout of sign-off r5).

Port budgets
------------

Each budget counts from the mean clock arrival at the block's registers. The
inside path is what is left of the period for the pin register and the wire
to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Inside path
   * - ``sol_*``
     - ``clk``
     - 40%, 2.58 ns
     - 3.87 ns less uncertainty
   * - ``amp_*``
     - ``clk``
     - 45%, 2.90 ns
     - 3.55 ns less uncertainty
   * - ``ring_*``, ``scan_*``
     - ``ring_clk``
     - 50%, 20 ns
     - 20 ns less uncertainty

``amp_pb_ready`` is the one input without a pin register. Valid/ready needs
the output registers' next value to depend on ready in the same cycle, so
ready drives a two-input choice in front of the 65 playback output registers,
within the 3.55 ns left after its input delay.

Area and outline
----------------

The outline is set from the area that synthesis measures, with every flop
counted at the area of the scan flop that it becomes. With cells and macros
over the core at 62% starting utilization and a 4:1 aspect, a core area A
gives a width of 2 sqrt(A) and a height of sqrt(A) / 2.

At ``LANES`` = 1 the first synthesis measured 1.81 mm\ :sup:`2` of cells with
18,720 flops, and the seven memories take 0.65 mm\ :sup:`2`. The scan swap
adds about 15 um\ :sup:`2` a flop, so the cells count as about 2.09
mm\ :sup:`2`, and the core is about 4.42 mm\ :sup:`2`, or about 4200 x 1050
um. The outline is fixed at RTL freeze from that stage's synthesis, which
gave 113,955 cells and 18,722 registers, or 2.08 mm\ :sup:`2` of cells with
scan flops. The core is 4200.96 x 1050.84 um (61.96%) and the die 4205.76 x
1058.40 um (see the RTL freeze record). The clock tree and timing repair
usually add 15 to 20% to the cell area, so we expect the routed design near
70%.

Floorplan
---------

The floorplan is drawn for ``LANES`` = 1 and its seven memories. The lane
flows west to east, with a control region at the west end that holds the
ring slave, the sequencer, the recorder, the streamer and the pole-state
file.

.. code-block:: text

    north [ control | sol gap | param A | clk | param B |          | arc history ]
          +---------+-------------------------------------------------------------+
    west  | ring    | lane stages 1 -> 57                                         |
    ring  | seq     |                                                             |
    scan  | rec     |                                                             |
          | state   |                                                             |
    south [ event list | contact history | amp gap | playback 0 | playback 1 |     ]

The north memories are upright (R0) with their pins facing south, and the
south memories are mirrored (MX) with their pins facing north, so every
memory faces the logic. The parameter pair sits over the lane columns where
the parameter read lands (stages 19 to 21). The playback buffers sit under
the columns where the sample leaves (stage 26), and the arc history at the
east end, where the arc events leave. The event list and the contact history
sit under the control region.

The solver pins enter through a gap of about 130 um at the lane's west end,
together with ``sol_step``, and the port registers fill the gap and the rows
just south of it. ``clk`` and ``rst_n`` enter through a 20 um gap
between the two parameter memories, about 400 um east of the middle of the
north edge, since the middle itself falls on parameter memory A. The ``amp_*`` pins use a gap of about 110 um next to the control
region on the south edge, and the ring and scan pins are on the west edge.

Every lane pipeline register has a slice, a column of flop sites at its
stage's place along the lane, and its bits stand in bit order from north to
south, so a bit keeps its row from stage to stage. The slice placement script
places them and the logic is placed around them. Every bit must stay within
two rows of its site on the routed database. We take this as a distance, so
the slice check holds each bit within two row heights (7.56 um) of its site
in x and in y alike. The current travels back west to the pin gap in the
three transport stages.

The step strobe is registered at its pin and reaches the sequencer and the
streamer through a two-level register tree. ``clk`` drives a trunk along the
long axis, with leaf clusters of at most 8 sinks because of the kit's fanout
limit of 8. ``ring_clk`` enters on the west edge and reaches only the ring
slave.

Power grid
----------

Signals use Metal1 to Metal5. The grid has Metal1 rails, stacked vias from
the rails to vertical TopMetal1 straps, which are the block's supply pins,
and horizontal Metal5 straps over the SRAMs only, where they cross the SRAMs'
upright Metal4 supply pins. Metal5 straps over the logic would run along the
rails and meet none of them, so they would only tie TopMetal1 straps together,
and the grid leaves them out to give Metal5's tracks to signals (see the grid
study record). TopMetal2 belongs to the chip. We assume the chip feeds the block from TopMetal2 straps, a VDD and VSS
pair every 75.6 um, so the power sources for the drop analysis are where
those cross the TopMetal1 straps. The static drop limit is 3% of the supply on
each rail.

Verification
------------

The bit-exact reference model is the arithmetic document's algorithms in
Python, with a test against the closed-form Mayr and Cassie solutions in
double precision. The top-level testbench is written from this specification
and the interface document, holds a cycle-accurate reference of them, and
checks every output bit for bit. Its workload run sends full-rate steps and
measures the worst latency and the step time. Sign-off runs the testbench on
the RTL and the netlists, with coverage and mutants, and the project's own
scripts cover scan shift, the four-state reset check and the slice check.
