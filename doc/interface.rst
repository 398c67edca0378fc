HOMER-AME interface
===================

This page gives everything that is seen at the block's ports and registers:
the port list, the solver and playback streams, the relay inputs, the
configuration ring and its frames, the register and memory maps, the memory
entry formats, the outcome wherever two requests meet on one resource, and
what each reset does. The arithmetic is given in the arithmetic section of the
specification, and the block's structure in the plan. All figures are for
``LANES`` = 1, the value that the first synthesis set, unless a formula is
given.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     -
     - core clock, 155 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - clk
     - core reset, active low, sampled by ``clk``
   * - ``sol_step``
     - in
     - 1
     - north
     - clk
     - step strobe, high for one cycle at the start of each step
   * - ``sol_in_valid``
     - in
     - ``LANES``
     - north
     - clk
     - one Thevenin word for lane k
   * - ``sol_in_volt``
     - in
     - 32 x ``LANES``
     - north
     - clk
     - Thevenin voltage V, binary32
   * - ``sol_in_res``
     - in
     - 32 x ``LANES``
     - north
     - clk
     - Thevenin resistance R, binary32
   * - ``sol_in_pole``
     - in
     - 6 x ``LANES``
     - north
     - clk
     - pole index
   * - ``sol_out_valid``
     - out
     - ``LANES``
     - north
     - clk
     - one current word from lane k
   * - ``sol_out_cur``
     - out
     - 32 x ``LANES``
     - north
     - clk
     - arc current i, binary32
   * - ``sol_out_pole``
     - out
     - 6 x ``LANES``
     - north
     - clk
     - pole index of the current
   * - ``amp_trip``
     - in
     - 16
     - south
     - clk
     - trip command of breaker b, level
   * - ``amp_close``
     - in
     - 16
     - south
     - clk
     - close command of breaker b, level
   * - ``amp_pb_valid``
     - out
     - 1
     - south
     - clk
     - playback sample offered
   * - ``amp_pb_data``
     - out
     - 64
     - south
     - clk
     - playback sample {voltage u, current i}
   * - ``amp_pb_ready``
     - in
     - 1
     - south
     - clk
     - playback sample taken
   * - ``ring_clk``
     - in
     - 1
     - west
     -
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ring_clk
     - ring reset, active low, sampled by ``ring_clk``
   * - ``ring_din``
     - in
     - 8
     - west
     - ring_clk
     - ring byte in
   * - ``ring_frame_in``
     - in
     - 1
     - west
     - ring_clk
     - frame marker in
   * - ``ring_dout``
     - out
     - 8
     - west
     - ring_clk
     - ring byte out
   * - ``ring_frame_out``
     - out
     - 1
     - west
     - ring_clk
     - frame marker out
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - west
     -
     - test mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - west
     - clk, ring_clk
     - chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     - west
     - clk, ring_clk
     - chain outputs, low in the RTL; once chains are stitched, the last flop of each chain, with no defined value outside scan

Lane k uses bits ``[32k+31:32k]`` of the voltage, resistance and current
buses, bits ``[6k+5:6k]`` of the pole buses and bit k of the valids. Every
input and output except ``amp_pb_ready`` has a register at its pin, so every
input is sampled at a rising edge of its clock and every output changes just
after one.

Clocks and timing at the ports
------------------------------

The solver abuts the north edge and its ports have 40% of the core period for
input and output delay. The amplifier interface ports have 45%. The ring and
scan ports have 50% of the ring period. Delays count from the mean clock
arrival at the block's registers.

Solver stream
-------------

Pole p (0 to 47) belongs to breaker p / 3 and is always processed by lane
p mod ``LANES``. In each cycle the solver may send one word on each lane by
raising ``sol_in_valid[k]``. There is no ready: a lane takes one word every
cycle and never stalls.

Every word sampled with ``sol_in_valid[k]`` high gives exactly one current
word on lane k, with the same pole index, exactly 27 cycles later. The
latency counts from the rising edge that samples ``sol_in_valid[k]`` to the
rising edge after which ``sol_out_valid[k]`` shows the word, so a word
sampled at edge n is shown from edge n + 27 to edge n + 28. The
specification's bound is 36 cycles. A full step of 48 poles sent at one word
per lane per cycle takes 48 / ``LANES`` cycles to send, and its last current
is shown 48 / ``LANES`` + 26 edges after its first word is sampled, 74 at one
lane.

The current is computed from the pole's state as it stands when the word
reaches the pole-state read, one cycle after sampling, as

.. code-block:: text

   r = recip(g)
   y = recip(R + r)
   i = V * y

with the operations of the arithmetic section. After the current, the lane
computes the arc voltage u = i * r for playback and the pole's new
conductance. For a word sampled at edge n, the pole's state is read in the
cycle after edge n, and the new state is written back at edge n + 58. The word
takes its parameter set with that state, and reads its parameter entry at
edge n + 20.

A word whose pole index is 48 or more, or whose pole does not belong to the
lane it was sent on, still produces one current word on that lane with its
pole index and the current 0x7FC00000 (quiet NaN). It reads and writes no
state, logs no event, gives no playback sample, sets the sticky status bit
``BAD_POLE`` and counts in ``BAD_POLE_COUNT``.

A word is in flight from its state read to edge n + 58, whether its contacts
are open or closed. A pole sent again while an earlier word of the same pole
is still in flight reads the state as it stands, which does not yet hold the
earlier word's update. Both words write back in order, so the
later word's state wins. The second word sets the sticky status bit
``HAZARD`` and counts in ``HAZARD_COUNT``.

The step strobe
---------------

``sol_step`` high at a rising edge starts a new step. The block counts steps
in ``STEP_COUNT`` (32 bits, from 0 at reset, wrapping) and cycles since the
last strobe in a 9-bit cycle counter that saturates at 511. When the strobe
is sampled at edge s, the step count increments and the cycle count becomes
0 at edge s + 3, after the strobe has passed its register tree. Every unit
sees the strobe at that edge.

A word belongs to the step that the counters show in the cycle after its
sampling edge, so the solver sends a step's first word at least 3 cycles
after its strobe. Strobes must be at least 128 cycles apart. The design step
is 2 us, 310 cycles.

Every event carries a timestamp {step, cycle}, the counters' values in one
cycle. For a relay input that is the cycle after the edge at which its pin
register first shows the new level. For a separation or contacts made it is
the step in which the action takes effect, with cycle 0. For an arc event it
is the cycle that ends with the word's write-back edge.

Pole state
----------

The block keeps each pole's state in flops.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Reset
     - Meaning
   * - ``g``
     - 32
     - +inf
     - arc conductance, binary32
   * - ``closed``
     - 1
     - 1
     - contacts closed
   * - ``extinct``
     - 1
     - 0
     - arc extinguished since the last contact change
   * - ``sign_valid``
     - 1
     - 0
     - a nonzero current has been seen since the last contact change
   * - ``last_sign``
     - 1
     - 0
     - sign of the last nonzero current
   * - ``param_set``
     - 1
     - 0
     - parameter set used by this pole's words

While ``closed`` is 1, the lane does not update the state. At a separation g
becomes ``G_OPEN``, and at a close g becomes +inf. Both clear ``extinct`` and
``sign_valid``. A ring write of ``G`` while the contacts are closed is stored
and reads back, but closed contacts are computed with r = +0.

When a word's state is written back with the contacts open, the lane sets

* g to g' (never below ``G_MIN``, see the arithmetic section),
* a current zero when the word's current is nonzero and not NaN,
  ``sign_valid`` is 1 and the sign differs from ``last_sign``; a nonzero
  current then sets ``sign_valid`` and ``last_sign``, while a zero or NaN
  current leaves both unchanged,
* an extinction when ``extinct`` is 0 and g' < ``G_EXT``, which sets
  ``extinct``,
* a reignition when ``extinct`` is 1 and g' >= ``G_EXT``, which clears
  ``extinct``.

The comparisons are those of ``fp_compare``. A word logs at most a current
zero and one of extinction or reignition. These arc events go to the arc
history. A word's arc events share one arc entry, with their kind bits ORed.
Words in flight when ``G_MIN`` or ``G_EXT`` is written may use the old or the
new value.

A contact change (a close or a separation) or a ring write to a pole's ``G``
or ``FLAGS`` register cancels the write-back, the flag updates and the arc
events of every word of that pole that is already in flight. The word's
current and its playback sample are not affected. This holds for a change in
any cycle between the word's state read and its write-back, including the
write-back cycle itself. The pole keeps the state that the change or the ring
write gave it.

Relay inputs and the fault sequencer
------------------------------------

Each breaker b (0 to 15) has three poles, 3b to 3b + 2, and a contact state
machine with the states closed, opening, open and closing. After reset every
breaker is closed.

A rising edge of ``amp_trip[b]`` or a trip action of the event list is a
trip. A rising edge of ``amp_close[b]`` or a close action is a close. The
inputs are levels, so a held input gives one command. Their pin registers
are cleared by the core reset, so an input that is high when the reset ends
gives one command. A trip and a close of
one breaker in the same cycle are taken as a trip alone. The close is
dropped, logged with the trip in the same contact entry, and counted in
``CONFLICT_COUNT``. Any number of breakers may trip and close in one cycle.

.. list-table::
   :header-rows: 1

   * - State
     - Trip
     - Close
     - Timer reaches 0 at a strobe
   * - closed
     - opening, timer = ``OPEN_DELAY[b]``
     - no change
     -
   * - opening
     - no change
     - no change
     - open, separation of all three poles
   * - open
     - no change
     - closing, timer = ``CLOSE_DELAY[b]``
     -
   * - closing
     - open, close abandoned, timer 0
     - no change
     - closed, contacts made on all three poles

Timers count strobes. At each strobe a running timer is compared with 0 and
then decremented, so a delay of d steps acts at the (d + 1)-th strobe after
the command. For a strobe sampled at edge s the breaker state changes at edge
s + 3 and the poles' states at edge s + 4. A command acts on the breaker
state at the edge after the cycle in which it is seen. At an edge where both act, the strobe
acts first and the command then acts on the resulting state, so a command
that acts at the same edge as a strobe is counted from the next strobe. Every trip and close is logged, whether or not it changes the state.

The event list holds 256 entries of 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - step at which the entry acts
   * - 11:8
     - action: 0 end of list, 1 trip breaker, 2 close breaker, 3 select parameter
       set 0 for a pole, 4 select parameter set 1 for a pole, others are skipped
   * - 5:0
     - breaker (actions 1, 2) or pole (actions 3, 4)
   * - others
     - ignored, write 0

Writing 1 to ``CONTROL.RUN`` starts the sequencer at entry ``SEQ_POINTER``.
It reads one entry, waits until ``STEP_COUNT`` is at least the entry's step,
performs the action, advances ``SEQ_POINTER`` and reads the next. Entries
that are due act one every two cycles. The end action, or entry 255 having
acted, clears ``RUN`` and sets the sticky status bit ``SEQ_DONE``. The end
action advances ``SEQ_POINTER`` like every other action, and the pointer wraps
from 255 to 0. Writing 0 to ``RUN`` stops the sequencer after the action in
progress. A write of ``SEQ_POINTER`` while ``RUN`` is 1 drops the entry that
the sequencer holds, and the sequencer reads the written entry next. A trip or
close of a breaker index above 15, or a parameter-set action on a pole above
47, is skipped and counts in ``CONFLICT_COUNT``.

An entry that waits for its step N acts so that its command is seen in the
cycle after edge s + 5 of the strobe at which ``STEP_COUNT`` reaches N, with
timestamp {N, 2}, and acts on the breaker at edge s + 6. A list command
carries the timestamp of the cycle in which it is seen, as a relay input
does.

A parameter-set action sets the pole's ``param_set`` bit at the edge at which
a trip of the same entry would act on the breaker. Words that have already
read their state keep the set that they took with it. Software writes the
inactive set and then switches with a list action or by writing ``FLAGS``.

History
-------

The history recorder logs into two rings of 256 entries, the contact history
and the arc history, each entry 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - step
   * - 31:23
     - cycle
   * - 22:17
     - breaker (contact history) or pole (arc history)
   * - 16:8
     - 0
   * - 7:0
     - kind bits

Contact kind bits: 0 trip from ``amp_trip``, 1 trip from the event list,
2 close from ``amp_close``, 3 close from the event list, 4 separation,
5 contacts made, 6 close dropped for a trip in the same cycle. Arc kind bits:
0 current zero, 1 extinction, 2 reignition.

Commands of one breaker that arrive in the same cycle share one entry, with
their kind bits ORed. Contact events wait in one pending entry per breaker and
kind group (commands, separation, contacts made). A ring entry is written for
one pending entry per cycle, lowest breaker first, and for one breaker
commands, then separation, then contacts made. Separations and contacts made
of a strobe at edge s enter their pending entries with the commands seen in
the cycle that ends with edge s + 4. A new event for a pending entry that has
not yet been written is dropped and counted in ``CONTACT_LOST``. An event that
arrives in the cycle in which its pending entry is written fills the entry
again. Arc events wait in a 32-entry queue per lane, which the recorder
empties one entry per cycle, lane by lane in turn. A queue that holds 32
entries drops a new entry even in a cycle in which the recorder takes one,
and counts it in ``ARC_LOST``.

Each ring has a write pointer (``CONTACT_WPTR``, ``ARC_WPTR``), which the
recorder advances, and a read pointer (``CONTACT_RPTR``, ``ARC_RPTR``), which
the host writes after reading entries. A ring is full when the write pointer
plus 1 equals the read pointer. An entry for a full ring is dropped and
counted in ``CONTACT_LOST`` or ``ARC_LOST``, so no entry is overwritten
before the host has read it.

Playback
--------

``PB_SELECT`` chooses up to 48 poles. For every step the streamer sends
exactly one sample per selected pole, in ascending pole order, on
``amp_pb_data`` = {u, i}, with u in bits 63:32 and i in bits 31:0. A sample
is offered with ``amp_pb_valid`` high and taken at a rising edge where
``amp_pb_valid`` and ``amp_pb_ready`` are both high. An offered sample stays
on the port unchanged until it is taken, except at a core reset (see the
Resets section).

Each word's sample goes to the playback buffer of its step's parity, at the
pole's address. A word sampled at edge n puts its sample into its lane's
16-entry queue at edge n + 28. The merge takes one sample a cycle from the
queues in turn, starting after the lane it took last, and writes it at the
next edge, so at n + 30 at the earliest.

Step N's buffer is handed to the streamer at the edge 72
cycles after edge s + 3 of the strobe that ends step N, with ``PB_SELECT`` as
it stands in the cycle before. A selected pole is empty in a step when no
merge write of that step stored a sample of it. That is the case when the
solver sent no word of the pole, only words with a bad index or on the wrong
lane, or when every sample of the pole was dropped as late or at a full sample
queue. An empty pole is sent as an empty sample, which revision 1 fills with
zeros (see below). A ring write to a playback buffer changes only the memory
word. It never makes a pole empty or stored, and a stored pole is sent as the
word that the buffer holds when the streamer reads it. A buffer is
being read from its handover
edge to the edge at which its last sample is taken. With ready held high, a
selection of n poles takes n + 5 cycles from the handover to its last sample
(53 for 48), and ready held low delays it by at most as many cycles.

Steps are dropped whole, never in part. Step N is dropped when its buffer is
still being read in the cycle that ends with edge s + 3 of its own first
strobe, or when the streamer is still reading an earlier step in the cycle
that ends with its handover edge. A dropped step counts once in
``PB_DROPPED`` and is never handed over. A sample that is written while its
buffer is being read, including every sample of a step dropped at its first
strobe, is dropped and counted in ``PB_LATE``. A merge write at the handover
edge itself is in time, and one at the edge that takes the buffer's last
sample is late. A sample that finds its queue holding 16 samples is late too,
even if one leaves at that edge. With an empty selection nothing is sent and
no step is dropped.

Empty samples and ``PB_EMPTY``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's revision reads in ``CONFIG`` bits 15:8. Release 1.1 is revision
0, and ECO 1 (release 1.2) is revision 1. The two differ in the empty sample,
in ``STATUS`` bit 8 and in ``CONFIG`` bits 15:8, and in nothing else.

.. list-table::
   :header-rows: 1

   * - Item
     - Revision 0 (release 1.1)
     - Revision 1 (ECO 1)
   * - empty sample on ``amp_pb_data``
     - {0x7FC00000, 0x7FC00000}
     - {0x00000000, 0x00000000}
   * - ``STATUS`` bit 8
     - reads 0, writes are ignored
     - ``PB_EMPTY``, sticky, write 1 to clear
   * - ``CONFIG``
     - 0x00000000 + ``LANES``
     - 0x00000100 + ``LANES``

The amplifier interface's converters take the quiet NaN as a fault, so
revision 1 sends zeros. A stored sample can also be all zeros (a pole with
V = +0 gives i = 0 and u = 0), and neither the amplifier interface nor
software can tell such a sample from an empty one by its value. ``PB_EMPTY``
is set by each empty sample that is taken at the port. It shows only that at
least one empty sample was taken since its last clear, and records neither
the pole nor the step.

When an empty sample is taken at edge t (both ``amp_pb_valid`` and
``amp_pb_ready`` high in the cycle that ends with t), the register bit is set
at edge t + 2. This is one edge later than the general rule for status bits
in the configuration ring section. The bit then reads 1 until software
writes 1 to bit 8 of ``STATUS``. A clearing write applied at edge t + 2 or
earlier leaves the bit set, since a set wins over a clear at the same edge.
At the ports, the edge at which a clearing write is applied is known only to
within the ring handshake, so for a take between the edge that samples B8 of
the clearing frame and the first status frame that shows ``DONE`` the order
is free, and the bit may end either set or clear.

Only a taken sample sets the bit. While ``amp_pb_ready`` is held low, an
empty sample stays on the port and sets nothing, and it sets the bit once at
the edge that takes it. A dropped step is never handed over, and an empty
selection sends nothing, so neither sets ``PB_EMPTY``. A core reset clears
``PB_EMPTY`` with the other status bits, and ``amp_pb_valid`` falls with it,
as for every sample. With E2 the second rising edge of ``clk`` after
``rst_n`` falls, ``amp_pb_valid`` is low from E2, as in release 1.1. A sample
offered in the cycle that ends with E2 is taken there if ``amp_pb_ready`` is
high, but the block records nothing for it, and ``PB_EMPTY`` stays clear. A
sample still offered after E2 is withdrawn and never offered again. A ring
reset alone does not touch ``PB_EMPTY``. Reading ``STATUS`` does not clear
it.

Configuration ring
------------------

The host reaches every register and memory over a daisy-chained byte ring.
Every slave has pin registers on ``ring_din``, ``ring_frame_in``,
``ring_dout`` and ``ring_frame_out``. A byte sampled at edge t is shown on
``ring_dout`` from edge t + 1, so the next slave samples it at edge t + 2.
Bytes outside a frame pass unchanged, and a slave changes frame bytes only
where this page says so. A frame is
nine consecutive bytes with the frame marker high, B0 to B8. The host must
leave the marker low for at least one cycle between frames. A marker that
falls before B8 abandons the frame.

.. list-table::
   :header-rows: 1

   * - Byte
     - Meaning at the input
     - Changed by the target to
   * - B0
     - hop count; the slave that sees 0 is the target
     - B0 - 1 in every slave, so the target forwards 0xFF and no slave
       downstream is a target
   * - B1
     - command: 0x00 status, 0x01 write, 0x02 read
     - unchanged
   * - B2, B3
     - word address, high byte first
     - unchanged
   * - B4 to B7
     - write data, most significant byte first
     - read data of the last completed read, for status and read frames
   * - B8
     - 0
     - status byte

.. list-table::
   :header-rows: 1

   * - Status bit
     - Name
     - Meaning
   * - 0
     - ``ACCEPTED``
     - this frame's write or read was started
   * - 1
     - ``BUSY``
     - an earlier access is still in progress, so this frame's access was not started
   * - 2
     - ``DONE``
     - the last access has completed, and for a read B4 to B7 hold its data
   * - 3
     - ``REFUSED``
     - the last access ended unperformed because the core was in reset
   * - 4
     - ``BAD_ADDRESS``
     - the last access named an unmapped address, and did nothing
   * - 5
     - ``CORE_RESET``
     - the core is in reset now
   * - 6
     - ``BAD_COMMAND``
     - this frame's command is not 0, 1 or 2
   * - 7
     - ``PRESENT``
     - always 1

A write or read starts only when B8 is reached, no access is in progress and
the core is not in reset. A frame with any of these missing starts nothing.
A frame with a bad command starts nothing, and its status byte still shows
the last access.
The status byte of a frame that started an access shows ``ACCEPTED`` with
``DONE``, ``REFUSED`` and ``BAD_ADDRESS`` clear. The host then sends status
frames until ``DONE`` or ``REFUSED``. A status frame never shows ``BUSY``.
An unmapped address ends with ``DONE`` and ``BAD_ADDRESS`` and read data 0.
A write to a read-only register is ignored and ends with ``DONE``. Bits of
``STATUS`` and the counts are set one cycle after their event, and an event
in the cycle of a clearing write is kept. A frame that a ring reset cuts is
not passed on as a frame. An access
crosses to the core through a four-phase request and acknowledge handshake,
and takes between 3 and about 10 ring cycles plus the core's wait for its
resource.

The slave takes an access's outcome and read data only at an edge that puts
none of B4 to B7 of a frame addressed to it on ``ring_dout``, so the B4 to B7
and the status byte of one frame always show one state of the slave. An
access whose acknowledge arrives at one of those four edges ends at the edge
that puts B8 on ``ring_dout``, up to 4 ring cycles later, and that frame's
status byte still shows the access in progress: ``DONE`` clear in a status
frame, and ``BUSY`` without ``DONE`` in a write or read frame. A refusal at a
core reset seen at one of those edges is taken at the same later edge.

The ring address space has 16-bit word addresses and 32-bit data. A memory
word of 64 bits is written in two steps: the host writes bits 63:32 to
``WDATA_HI``, then writes bits 31:0 to the memory address, which writes the
whole word. A read of a memory address returns bits 31:0 and loads bits
63:32 into ``RDATA_HI``.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ``ID``
     - R
     - 0x484D4541
     - block identifier
   * - 0x0001
     - ``CONFIG``
     - R
     - 0x00000100 + ``LANES``
     - bits 1:0 lane count, bits 15:8 revision (1 after ECO 1, 0 in release 1.1)
   * - 0x0002
     - ``STATUS``
     - R, W1C
     - 0
     - sticky bits: 0 ``BAD_POLE``, 1 ``HAZARD``, 2 ``SEQ_DONE``, 3 ``CONTACT_LOST``,
       4 ``ARC_LOST``, 5 ``PB_DROPPED``, 6 ``PB_LATE``, 7 ``CONFLICT``,
       8 ``PB_EMPTY`` (revision 1)
   * - 0x0003
     - ``WDATA_HI``
     - RW
     - 0
     - upper half of the next memory write
   * - 0x0004
     - ``RDATA_HI``
     - R
     - 0
     - upper half of the last memory read
   * - 0x0005
     - ``G_OPEN``
     - RW
     - 0x3A83126F (1e-3 S)
     - conductance set at a separation
   * - 0x0006
     - ``G_EXT``
     - RW
     - 0x358637BD (1e-6 S)
     - extinction threshold
   * - 0x0007
     - ``G_MIN``
     - RW
     - 0x0DA24260 (1e-30 S)
     - conductance floor
   * - 0x0008
     - ``BAD_POLE_COUNT``
     - R, W clears
     - 0
     - 16-bit saturating count
   * - 0x0009
     - ``HAZARD_COUNT``
     - R, W clears
     - 0
     - 16-bit saturating count
   * - 0x0100
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``RUN``
   * - 0x0101
     - ``SEQ_POINTER``
     - RW
     - 0
     - 8-bit index of the next event-list entry
   * - 0x0102
     - ``STEP_COUNT``
     - R
     - 0
     - steps since reset
   * - 0x0103
     - ``CONFLICT_COUNT``
     - R, W clears
     - 0
     - 16-bit saturating count
   * - 0x0110 + b
     - ``OPEN_DELAY[b]``
     - RW
     - 0
     - 16-bit delay from trip to separation, in steps
   * - 0x0120 + b
     - ``CLOSE_DELAY[b]``
     - RW
     - 0
     - 16-bit delay from close to contacts made, in steps
   * - 0x0130 + b
     - ``BREAKER[b]``
     - R
     - 0
     - bits 1:0 state (0 closed, 1 opening, 2 open, 3 closing), bits 31:16 timer,
       0 when closed or open
   * - 0x0200
     - ``CONTACT_WPTR``
     - R
     - 0
     - 8 bits
   * - 0x0201
     - ``CONTACT_RPTR``
     - RW
     - 0
     - 8 bits
   * - 0x0202
     - ``ARC_WPTR``
     - R
     - 0
     - 8 bits
   * - 0x0203
     - ``ARC_RPTR``
     - RW
     - 0
     - 8 bits
   * - 0x0204
     - ``CONTACT_LOST``
     - R, W clears
     - 0
     - 16-bit saturating count
   * - 0x0205
     - ``ARC_LOST``
     - R, W clears
     - 0
     - 16-bit saturating count
   * - 0x0300
     - ``PB_SELECT_LOW``
     - RW
     - 0
     - poles 31 to 0
   * - 0x0301
     - ``PB_SELECT_HIGH``
     - RW
     - 0
     - bits 15:0 poles 47 to 32
   * - 0x0302
     - ``PB_DROPPED``
     - R, W clears
     - 0
     - 16-bit saturating count of dropped steps
   * - 0x0303
     - ``PB_LATE``
     - R, W clears
     - 0
     - 16-bit saturating count of late samples
   * - 0x0400 + 2p
     - ``G[p]``
     - RW
     - 0x7F800000
     - pole p's conductance
   * - 0x0401 + 2p
     - ``FLAGS[p]``
     - RW
     - 0x01
     - bit 0 ``closed``, 1 ``extinct``, 2 ``sign_valid``, 3 ``last_sign``,
       4 ``param_set``; a write changes only ``param_set``

Bits of every register outside its listed fields read 0 and ignore writes, in
both revisions. Software writes 0 there, masks them on reads, and takes the
lane count from ``CONFIG`` bits 1:0 only.

Memory map
----------

.. list-table::
   :header-rows: 1

   * - Address
     - Memory
     - Entry
   * - 0x1000 + 0x200 k + e
     - lane k parameters, bits 127:64 of entry e
     - {``i_th``, ``a``}
   * - 0x1100 + 0x200 k + e
     - lane k parameters, bits 63:0 of entry e
     - {``p_inv``, ``u_inv``}
   * - 0x2000 + e
     - event list
     - see above
   * - 0x3000 + e
     - contact history
     - see above
   * - 0x3100 + e
     - arc history
     - see above
   * - 0x4000 + e
     - playback buffer 0 (even steps)
     - {u, i} of pole e
   * - 0x4100 + e
     - playback buffer 1 (odd steps)
     - {u, i} of pole e

The parameter entry of pole p in set s is e = 128 s + p / ``LANES`` in lane
p mod ``LANES``. Every other address in 0x0000 to 0xFFFF is unmapped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring access to a lane's parameter memory while the lane reads it
     - The lane reads. The ring access waits for a cycle without a lane
       read, which comes within 48 / ``LANES`` cycles while the solver sends
       each pole at most once a step.
   * - Ring write of one half of a parameter entry while a lane reads it
     - The lane may see the new half with the old other half. Software
       writes the inactive set and switches afterwards.
   * - Parameter-set switch while a word of that pole is in flight
     - The word keeps the set that it took with its state. Words whose state
       is read after the switch use the new set.
   * - Ring access to the event list while the sequencer reads it
     - The sequencer reads. The ring access waits for a free cycle, at most 2.
   * - Ring read of a history ring while the recorder writes it
     - The recorder writes. The ring read waits for a cycle without a write
       to that ring, at most 256 cycles, since the recorder writes one entry
       a cycle and none to a full ring.
   * - Playback merge writes and streamer reads
     - They use different buffers. A ring access to a buffer waits for a
       cycle without a merge write or streamer read of that buffer.
   * - Lane write-back and a ring write to the same pole in one cycle
     - The ring write wins, and the write-back is cancelled.
   * - Contact change and a write-back of that pole in one cycle
     - The contact change wins, and the write-back is cancelled.
   * - Pole repeated before its write-back
     - See the solver stream: older state, both write back in order,
       ``HAZARD`` set.
   * - Bad pole index or wrong lane
     - Quiet NaN current, no state access, ``BAD_POLE`` set and counted.
   * - All 32 relay inputs rise in one cycle
     - Every command acts in that cycle. The 16 contact entries are written
       over the next 16 cycles, lowest breaker first.
   * - Trip and close of one breaker in one cycle
     - Trip only. One contact entry with trip, close and dropped-close bits.
   * - Several events in one cycle
     - Each breaker's commands share one entry. Separations and contacts
       made of many breakers at one strobe give one entry each, written
       one per cycle. Each lane's arc events wait in its own queue.
   * - Overflow of a history queue or ring
     - The new entry is dropped and counted (``CONTACT_LOST``,
       ``ARC_LOST``).
   * - Overflow of playback
     - Whole steps are dropped and counted (``PB_DROPPED``). Late samples
       are dropped and counted (``PB_LATE``).

Resets
------

Each reset is active low and must be held for at least 320 ns, which is 8
``ring_clk`` cycles and 50 ``clk`` cycles, with both clocks running. That
covers the two-flop reset synchronizers, the ring side's copy of the core
reset and the ring handshake.

``rst_n`` is sampled by ``clk`` through a two-flop synchronizer, so the core
enters reset two edges after ``rst_n`` falls and leaves it two edges after
``rst_n`` rises. The first word that the solver ports accept is the one
sampled at the third rising edge of ``clk`` after ``rst_n`` rises, and the
same holds for the relay inputs and the strobe. ``ring_rst_n`` is sampled by
``ring_clk`` the same way, and the first frame byte that the ring slave takes
is the one at the third rising edge of ``ring_clk`` after ``ring_rst_n``
rises. ``scan_mode`` bypasses both synchronizers.

A core reset alone clears every word in flight in the lanes (their currents
are never sent), every pole state to closed, the sequencer, the timers, the
step count, the history pointers and queues, the playback buffers' state, the
counters and the registers. ``amp_pb_valid`` falls with the reset. Memory
contents are kept, so the event list and parameters survive. While the core
is in reset, the solver ports, the relay inputs and the strobe accept nothing.
The ring slave keeps passing frames. It answers every status frame with
``CORE_RESET``, starts no new access, and ends an access that is waiting for
the core with ``REFUSED``. An access that the core had already performed
before its reset may still end as ``REFUSED``.

A ring reset alone clears the ring slave, and the frame state that it holds
is lost. During the reset ``ring_dout`` keeps passing the input bytes, with
``ring_frame_out`` low. A ring reset clears ``DONE``, ``REFUSED`` and
``BAD_ADDRESS``, and B4 to B7 read 0 until a read completes. An access already
passed to the core is still performed, and its result is lost. The core and its
traffic are not affected.

Both resets together clear both sides. The core's memories keep their
contents in every case.
