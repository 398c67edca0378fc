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

Clock tree of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder runs one tree from each clock pin, with leaf clusters of at
most 8 sinks within 60 um. Release 1.0 gated only the lane, with 12 gates.
Release 1.1 adds 267 gates of the control units on ``clk`` and 8 on
``ring_clk`` (see Clock gating and scan). Its trees hold 6,368 buffers and
inverters where 1.0's held 3,564, and ``clk`` reaches the registers 0.263 ns
later at the slow corner. The figures here come from clock-tree report t1 on
the release 1.1 layout, which read the release 1.0 layout of measurement m1
in the same way (``make report-clock-tree``). A cell's level counts the
buffers, inverters and gates from the clock pin down to it, and a register's
depth counts the cells above it.

.. list-table:: ``clk`` by level, buffers and inverters of the trunk + below the gates
   :header-rows: 1

   * - Level
     - 1.0 buffers
     - 1.0 gates
     - 1.0 registers and SRAMs
     - 1.1 buffers
     - 1.1 gates
     - 1.1 registers and SRAMs
   * - 1 to 3
     - 8 + 0
     -
     -
     - 5 + 0
     -
     -
   * - 4
     - 10 + 0
     - 3
     -
     - 15 + 0
     - 3
     -
   * - 5
     - 9 + 3
     - 6
     -
     - 28 + 3
     - 24
     -
   * - 6
     - 24 + 18
     - 3
     -
     - 24 + 34
     - 113
     -
   * - 7
     - 158 + 89
     -
     -
     - 55 + 259
     - 86
     -
   * - 8
     - 1,054 + 522
     -
     - 7,888
     - 96 + 1,280
     - 53
     - 2,129
   * - 9
     - 575 + 1,050
     -
     - 10,675
     - 546 + 3,902
     -
     - 16,337
   * - 10
     -
     -
     -
     - 0 + 17
     -
     - 97
   * - total
     - 1,838 + 1,682
     - 12
     - 18,563
     - 769 + 5,495
     - 279
     - 18,563

A register counts on the level of the cell that drives its clock pin. The
trunk is every cell above the gates, and below a gate lies its subtree.

.. list-table:: Subtrees of release 1.1
   :header-rows: 1

   * - Subtree
     - Gates
     - Registers and SRAMs
     - Span of a gate (um)
     - Buffers
     - Leaf buffers
     - Sinks a leaf
     - One leaf per 8 sinks of a gate
   * - ``clk`` trunk
     -
     - 1,818
     -
     - 769
     - 546
     - 3.3
     - 228
   * - lane stage groups
     - 12
     - 8,959
     - 1,299
     - 1,722
     - 1,419
     - 6.3
     - 1,125
   * - pole-state file
     - 97
     - 2,176
     - 550
     - 1,485
     - 1,229
     - 1.8
     - 296
   * - fault sequencer
     - 52
     - 946
     - 204
     - 320
     - 262
     - 3.6
     - 131
   * - history recorder
     - 85
     - 2,800
     - 389
     - 994
     - 775
     - 3.6
     - 412
   * - playback streamer
     - 25
     - 1,616
     - 1,504
     - 842
     - 683
     - 2.4
     - 204
   * - ring register block
     - 8
     - 248
     - 1,005
     - 132
     - 100
     - 2.5
     - 33
   * - ``ring_clk`` trunk
     -
     - 38
     -
     - 42
     - 17
     - 2.2
     - 5
   * - ring frame port
     - 8
     - 130
     - 253
     - 62
     - 47
     - 2.8
     - 17
   * - total
     - 287
     - 18,731
     -
     - 6,368
     - 5,078
     - 3.7
     -

A gate's span is the half perimeter of its registers' bounding box, as a
mean over the unit's gates. Against release 1.0 the count moves as follows.

.. list-table::
   :header-rows: 1

   * - Part of the trees
     - 1.0
     - 1.1
     - Change
   * - ``clk`` trunk
     - 1,838
     - 769
     - −1,069
   * - below the lane's 12 gates
     - 1,682
     - 1,722
     - +40
   * - below the control units' 267 gates on ``clk``
     -
     - 3,773
     - +3,773
   * - ``ring_clk``, trunk and 8 gates
     - 44
     - 104
     - +60
   * - total
     - 3,564
     - 6,368
     - +2,804

So the extra buffers lie below the control units' gates. Their 7,786
registers left the ``clk`` trunk, which lost 1,069 cells, and cost 3,773
below the gates. Three things make them dearer. Every gate output is a
clock net of its own, and the builder starts it with a root buffer (a
``sg13g2_buf_16`` at 275 of the 279 gates). No gate drives a register
directly, so even a gate of six registers costs a buffer: the pole-state
file's 48 in-flight count gates hold 49. Next, a leaf takes the sinks of one
gate only, and a gate's registers lie where their data is. The 38 registers
of a pole-state entry span 1,038 um, and the 71 of a sample FIFO entry
2,156 um, against a cluster of 60 um. The control units' leaves hold 2.6
registers each (7,786 on 3,049) where 1.0's trunk held 6.2 (9,604 on
1,545), and one leaf per started 8 registers of a gate would give 1,076.
The groups interleave, though. If a leaf could take the sinks of every gate
of its unit, the report's estimate at 60 um falls from 2,517 clusters to
1,039 for these units. Last, the builder adds levels to spread each group, 724 buffers above
the control units' leaves. ``ring_clk`` grew from 44 cells in 4 levels to
104 in 8 in the same way, and reaches its registers 0.375 ns later (0.801
and 1.176 ns at the slow corner).

The arrivals below are at the slow corner with derates, midway between early
and late, on sign-off r5's extraction for 1.1 and on measurement m1's
extraction at sign-off's slow capacitance for 1.0. The means match sign-off
r4 and r5.

.. list-table:: ``clk`` arrival at the slow corner (ns)
   :header-rows: 1

   * - Point
     - 1.0
     - 1.1
   * - registers, mean
     - 1.712
     - 1.975
   * - free-running registers
     - 1.708
     - 1.970
   * - clock pin of the lane's gates
     - 0.842
     - 1.093
   * - output of the lane's gates
     - 1.058
     - 1.318
   * - registers below the lane's gates
     - 1.717
     - 1.981
   * - clock pin of the control units' gates, by unit
     -
     - 1.167 to 1.416
   * - registers below them, by unit
     -
     - 1.944 to 2.001
   * - depth of a register, mean
     - 8.58 cells
     - 8.89 cells

The extra level of the gate alone does not explain the 0.263 ns. The
builder lifts the control gates to levels 5.4 to 7.0, so a register's mean
depth grew by only 0.31 cells, about 0.06 ns at 1.0's 0.20 ns a cell. The lane's own gated
branch is unchanged: its gate takes 0.216 and 0.225 ns and its subtree
0.659 and 0.663 ns at 1.0 and 1.1. What changed is the trunk above it. The
lane's gates stand on the same level (5.00 and 5.08) and see ``clk`` 0.251
ns later, and the level-4 cells see it at 0.882 ns where 1.0's saw it at
0.683 ns. The builder balances every register to one latency within its
0.15 ns skew target. From a control gate's clock pin down to its registers,
the gate (0.22 ns), its root buffer and the levels that spread the group
take 0.53 to 0.83 ns. We read the later trunk as the builder holding the
lane and the free-running registers back to meet these branches. The report
shows where the delay lies, not the builder's reason for it.

A later base layer could change this. The ECO keeps the tree, so nothing
here is built, and every count in the next table is an estimate. The
estimates scale the built leaves by the report's cluster estimates, which
count about 1.2 times fewer clusters than the builder builds on both
layouts, and add 1.19 buffers per leaf, the ratio of 1.0's trunk and lane
subtrees. The kit's fanout limit of 8 stays, so no leaf grows past 8 sinks
with any cell.

.. list-table:: Base-layer changes, buffers and inverters of both trees (estimates)
   :header-rows: 1

   * - Change
     - Buffers and inverters
     - Cost and effect
   * - none, as built (report t1)
     - 6,368
     -
   * - a gate of at most 8 registers drives them itself, at 60 gates
     - about 6,280
     - no change of timing to speak of
   * - one gate for each register array (pole-state entries and counts,
       pending stamps, arc queue, sample FIFO, prefetch, breaker timers),
       so that a leaf takes every entry's bits, estimated with every gate of
       a unit together
     - about 4,100
     - the merged gate opens whenever one entry loads, at most 9.1% of
       cycles for the pole-state entries on the workload (``make
       report-power`` on sign-off r5), and the registers need their load
       multiplexers back
   * - placement that keeps each gate's registers within its leaves
     - about 3,800 at best
     - works against the bit-order placement by data, so the bound is not
       reached. A gate placed at its registers' centre alone changes no leaf
   * - a copy of the gate at each leaf cluster, which drives it, with the
       copies as sinks of the trunk
     - about 3,100, with about 3,100 gates in place of 275
     - each copy is 30.8 um\ :sup:`2`, twice a ``sg13g2_buf_4``. The
       enables fan out to the copies, and ``scan_en`` gains about 2,800
       pins and about 400 buffers. The gated branch loses its root buffer
       and subtree, so the mean arrival goes back to about 1.0's 1.71 ns
   * - cluster diameter of 120 um with ``sg13g2_buf_8`` leaves
     - about 4,900
     - leaf wires twice as long

The largest gains in count come from leaves that take every entry of an
array, by merged gates or by placement, and from gate copies at the leaves.
Only the copies also take back the 0.26 ns.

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

ECO 1
-----

ECO 1 changes the released 1.1 layout in place. The RTL, constraints, bench
and flow scripts of release 1.1 stay as they are, so ``make`` still rebuilds
its routed database, and the change comes as patches in ``eco/`` that
``make eco-source`` applies to a copy. The interface specification gives the
change by revision (Playback, Empty samples and ``PB_EMPTY``).

Where the change sits
~~~~~~~~~~~~~~~~~~~~~

In the playback streamer the fill constant moves from the quiet NaN to zero
where the landing register's sample enters the prefetch queue. The queue is
one bit wider, so each entry carries its empty flag, and a flag register
``amp_pb_empty`` loads beside ``amp_pb_data``. The register ``pb_empty_pulse``
is set for one cycle by a take of a flagged sample. The register block
registers it again where it arrives (``pb_empty_seen``), like the other
status pulses, and sets ``STATUS`` bit 8 from it. ``CONFIG`` returns the
revision in bits 15:8. So the take at edge t sets the pulse register at t,
the copy at t + 1 and the status bit at t + 2.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers changed
     - Registers added
   * - playback streamer
     - prefetch entries, data bits 22 to 30 and 54 to 62 (90 flops), whose
       fill bit changes
     - ``u_prefetch.storage[0..4][64]``, ``amp_pb_empty``,
       ``pb_empty_pulse``
   * - register block
     - ``response_data[8]``, the ring read data bit that carries both
       ``STATUS`` bit 8 and the revision's low bit
     - ``pb_empty_seen``, ``status_bits[8]``

Nothing else may differ. The scope equivalence run of release 1.1's RTL
against the patched netlist lists the points that differ, and the ECO's
own patch finds the same set (runs, ECO e1).

How the ECO is made
~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the frozen synthesis script and
settings. ``flow/eco_patch.py`` then compares every register of that netlist
with the start layout's netlist. A register is changed where its data or
reset input computes another function over 2,048 random draws of the
registers, ports and macro outputs, with ``scan_en`` held low, or where it
reads a new register. For each changed or new register the script copies its
fan-in cone gate by gate, down to register, macro and port nets, which it
takes from the start layout by name. The copy therefore computes exactly the
patched netlist's function, and the equivalence check proves it.

``flow/eco1.tcl`` applies the patch to release 1.1's routed DEF, whose
SHA-256 must be that of sign-off r5. It removes the fill, adds the cells,
rewires the changed registers and sweeps every cell that no longer drives
anything, with its antenna diodes. New cells stand at the mean place of
their neighbours, where a start cell that feeds them counts four times, so
that a new gate drives the long wire and the start's paths see a short
branch. A new load on a start net goes to the nearest net of that signal,
through buffers, with a free load under the kit's fanout limit of 8, and
where every one is full the nearest load moves behind a new buffer. Each new
flop takes a free leaf of its own clock's built tree, the scan enable from a
free leaf of its tree, and a place in the scan chain just ahead of a start
flop on the same clock leaf, so the new link sees no skew in shift. With
every start cell locked, the new cells are legalized, the changed nets lose
their wires and are routed again, antennas are repaired, fill goes back in,
and the flow's repair on extracted wires runs with the flow's margins on the
ECO's own cells and nets only. The router may still redraw neighbouring
wires. In ECO 1 it redrew 19 clock nets, the root wire from the ``clk`` pin
among them, which moved the mean clock arrival 18 ps later at the slow
corner (sign-off r8). A later round would hold the clock wires as special
nets.

Estimate
~~~~~~~~

The cone sizes give the cells that the ECO adds. The patched netlist maps
each changed fill bit to a two-gate select (36 gates), the empty flag's
five-way read select and its load select to about 10, the pulse and the
status bit's set and clear to about 10, and the read data bit 8 to a copy of
its select over the block's own registers and the units' read data, about 70
gates, since it is copied down to the registers. With 9 flops, a tie cell
for each new flop without a reset and each constant input (about 10), a few
split buffers and the repair's buffers on about 300 changed nets (up to one
in five), the estimate is 250 cells at most. The configuration
``homer_ame_eco1`` holds ``cells_added`` to that and ``cells_moved`` to 0.

Masks
~~~~~

The 1.1 base carries no spare cells, so the new gates and flops need new
diffusion, poly and contacts, and every mask from Activ up to Metal5 changes.
TopMetal1 and TopMetal2 do not. A metal-only ECO would need spare cells
placed in the base, tied off and spread over the block, with enough flops
and gates of the kinds that the patch uses near the streamer and the
register block. The change would then be made by rewiring those spares in
Metal1 to Metal5, and the clock leaves and scan links would need the same
care as here.

ECO 2
-----

ECO 2 changes the released 1.2 layout in place, as ECO 1 changed 1.1's.
Release 1.2's RTL, constraints, bench and scripts stay as they are, ECO 1's
patches and stage included, so ``make`` still rebuilds its routed database.
``make eco2-source`` applies ECO 1's patches and then those in
``eco/eco2/`` to a copy. The interface specification gives the rule that the
change makes true (Configuration ring): the B4 to B7 and the status byte of
one frame always show one state of the slave.

Where the change sits
~~~~~~~~~~~~~~~~~~~~~

In the ring frame port a hold term is high while the pin registers hold B4
to B7 of a frame addressed to this slave. It blocks the two ways an access
ends, the acknowledge (request low, ``DONE`` and ``BAD_ADDRESS`` set) and the
refusal at a core reset, and it closes the read data's clock gate. Those
registers then load at the latest at the edge that puts the frame's B8 on
``ring_dout``, and that status byte still comes from the state before the
edge. No register is added.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers changed
     - Registers added
   * - ring frame port
     - ``request``, ``done``, ``refused`` and ``bad_address`` (next state),
       and ``read_data`` through the enable of its clock gate
       ``u_gate_read_data``
     - none

An access can end up to 4 ring cycles later than before, so the
specification gives 3 to about 10 ring cycles for an access where it gave 3
to about 6. The core holds its acknowledge and response until the request
falls, so the longer wait changes nothing on the core side.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

The stage is ECO 1's, with three differences. ``flow/eco_patch.py`` also
compares the enable of every clock gate (``--clock-gates``), since the read
data's gate changes, and the copies of the cones are named ``eco2_*``.
``flow/eco2.tcl`` applies the patch to release 1.2's routed DEF, whose
SHA-256 must be that of sign-off r8. The patch adds no flop, so no clock
leaf or scan link changes, and the stage stops if a patch would add one.
The stage also lists every clock net whose wire the router redrew. In
ECO 2 the router redrew one, the ``ring_clk`` leaf that clocks ``request``,
with a detour of a few micrometres next to the new cells, and the ``clk``
tree kept every wire (ECO e2).

Estimate
~~~~~~~~

The hold term is about 5 gates over the frame marker, the byte position and
the target flag. Each changed input's cone is copied down to the registers:
the next state of ``request``, ``done``, ``refused`` and ``bad_address`` over
the acknowledge, the core ready copy, the commands and the outcome, about 5
gates each, and the gate's enable about 3, so about 30 gates with the terms
that they share. With up to one repair buffer in five of the about 50
changed nets, the estimate is 40 cells at most. The configuration
``homer_ame_eco2`` holds ``cells_added`` to that and ``cells_moved`` to 0.
As with ECO 1, the base carries no spare cells, so every mask from Activ up
to Metal5 changes, as ``make eco2-masks`` shows.
