Bench for ECO 1
===============

ECO 1 changes three things that the ports and registers show. An empty
playback sample is sent as zeros in place of two quiet NaNs, ``STATUS`` bit 8
(``PB_EMPTY``) records that an empty sample was taken, and ``CONFIG`` bits
15:8 read the revision, 1. All three are given in the interface specification
(HOMER-AME interface, section Playback, subsection Empty samples and
``PB_EMPTY``, and the rows ``CONFIG`` and ``STATUS`` of the register map). The
release bench is locked, so the ECO's bench is a patch in eco/ that
``make eco-source`` applies to a copy, beside the RTL patch. We wrote the new
checks from the interface, then ran them on the patched RTL and on release
1.1's RTL.

Existing runs
-------------

Before any change, 9 of the 11 release runs failed on the patched RTL. Every
run that hands over a step with an empty pole took a zero sample where the
playback model expected the NaN pair, and later read ``PB_EMPTY`` set in
``STATUS``. The ring run read ``CONFIG`` as 0x101.

.. code-block:: text

   BENCH FAIL run=test=playback cycle=539 ... field=amp_pb_data: sample 0000000000000000 taken at edge 539, expected 7fc000007fc00000 (step 0, 48 left)
   BENCH FAIL run=test=workload cycle=38803 ... field=register 0002: workload STATUS: read 00000100, expected 00000020 (mask ffffffff)
   BENCH FAIL run=test=ring cycle=428 ... field=register 0001: ring reset value: read 00000101, expected 00000001 (mask ffffffff)

So the shared playback model and three expectations changed with the
revision, and nothing else in those runs.

.. list-table::
   :header-rows: 1

   * - Where
     - Revision 0 expectation
     - Revision 1 expectation
   * - playback model, every run
     - an empty pole's sample is {0x7FC00000, 0x7FC00000}
     - it is zeros, and carries an empty flag beside its value, since a stored
       sample can also be all zeros
   * - ``STATUS`` in every run's counter check
     - bit 8 reads 0
     - bit 8 is set two edges after the model takes an empty sample, and a
       clearing write leaves it open for a take after the write's B8
   * - ring run
     - ``CONFIG`` reads 0x00000001
     - ``CONFIG`` reads 0x00000101
   * - extinct run
     - no taken sample holds a NaN, the NaN pair of an empty sample aside
     - no taken sample holds a NaN

New run
-------

The run ``playback_empty`` (the twelfth in the plan's list) keeps every pole
closed, so each stored sample is exact without parameters, and uses
``LANES`` = 1. It checks the following, each against the interface's
subsection Empty samples and ``PB_EMPTY`` unless another section is named.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Expected outcome
   * - ``CONFIG`` and ``STATUS`` after reset (register map)
     - 0x00000101 and 0
   * - Three steps with every selected pole (0 to 7) sent, poles 2 and 5 at
       V = +0
     - six all-zero samples, exact, no empty one, ``STATUS`` 0
   * - All 48 poles selected, with poles 5, 17 and 40 missing from one step
       and the odd poles from the next, then a full step; a bad pole index
     - 27 empty samples sent as zeros where the model expects them,
       ``STATUS`` 0x101, and the same on a second read
   * - Write 0x100 to ``STATUS``
     - 0x001: ``PB_EMPTY`` clear, ``BAD_POLE`` kept
   * - An empty sample of pole 1 held on the port with ``amp_pb_ready`` low
       for over 100 cycles, then taken at one edge
     - the sample stays offered and unchanged, ``STATUS`` unchanged while it
       waits, 0x101 once it is taken
   * - Write 0xFF, then 0xFFFFFE00 to ``STATUS``
     - 0x100 after each: bits 7 to 0 clear, bit 8 kept, bits 31 to 9 ignored
   * - Two strobes with an empty selection
     - nothing offered, ``STATUS`` 0
   * - Pole 1's stored sample held on the port while the next step is dropped
       at its handover and the one after at its first strobe, neither with a
       word
     - ``PB_DROPPED`` 2, ``STATUS`` 0x020, the held sample exact
   * - Clearing writes against takes at chosen edges (below)
     - a take before the frame's B8 ends clear, a take after its ``DONE``
       frame ends set, and the set wins at the clear's own edge
   * - A ring reset, then a core reset (section Resets)
     - ``PB_EMPTY`` kept by the first and cleared by the second, ``CONFIG``
       0x101 after both

The interface leaves the order of a set and a clear free at the ports for a
take between the clearing frame's B8 and its ``DONE`` frame, since the edge at
which the ring write is applied shows only to within the handshake. To put a
set exactly on that edge, the run first measures where a write to a block
register lands. A separation takes ``G_OPEN`` as it stands in the cycle
before the poles change, so ``G_OPEN`` writes against separations at chosen
edges, searched by halves over nine trials, give the edge exactly. Every
write of the run is queued at ring ticks 129 apart, where both clocks stand
in the same phase (5,160 ns is 800 core cycles and 129 ring cycles), so each
lands the same number of core edges after its B8. The run found 11 edges for
every seed from 1 to 13, and then takes empty samples whose sets land
one edge before the clear, at its edge and one edge after. The outcomes
0, 1 and 1 hold only with the set at t + 2 and the set winning.

Mutation survivors
------------------

The record of the mutants on the clock-gated RTL lists four survivors that a
better test could address. Each test checks the outcome that the interface
gives. We also put each survivor and seven faults of the ECO by hand into a
scratch copy of the patched RTL outside the repository, and ran all 12 runs
on each.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test added
     - Hand-made mutant
   * - 3
     - breaker run: breakers 9 and 11 reclose at one strobe after a word of
       pole 33, then ``G`` and ``FLAGS`` of poles 27 to 29 and 33 to 35 are
       read (section Pole state)
     - caught: ``G[33]`` read 39e6dc20, expected 7f800000
   * - 99
     - breaker run: breaker 14 opens on a delay of three steps, and a close
       and a trip reach it between every two strobes, with ``BREAKER[14]``
       read after each and the separation at the fourth strobe (section Relay
       inputs and the fault sequencer)
     - caught: ``BREAKER[14]`` read 00010001, expected 00030001
   * - 103
     - ring run: five more unmapped addresses in the playback register page
       and next to the buffers, and an unmapped access, then writes to both
       buffers while one of them takes a merge write every cycle, then
       another unmapped access (sections Memory map and Configuration ring)
     - survives
   * - 105
     - breaker run: pole 27 with a word in flight across contacts made, and
       later with a word written back at the contacts-made edge itself
     - survives

As we read survivor 103, it clears the streamer's ``cfg_bad`` early, while a
buffer access waits for its memory. That access clears it anyway when it gets
the memory, before it answers, and the playback memory region holds no
unmapped address in the memory map. So no port shows the mutant, and the test
only pins down the outcomes around it. Survivor 105 is release 1.0's survivor 104, which the
record of the bench against the surviving mutants already found to need a
reopening within one word's flight. Contacts made set ``closed``, which
refuses a write-back by itself, and the next separation comes at least 128
cycles later. Both stay open for the next mutant run.

.. list-table::
   :header-rows: 1

   * - Fault of the ECO, made by hand
     - First failing line of ``playback_empty``
   * - clear wins over a set at one edge
     - set and clear at one edge: PB_EMPTY 0 ..., expected 1
   * - set at t + 3
     - set one edge before the clear: PB_EMPTY 1 ..., expected 0
   * - set at t + 1
     - set and clear at one edge: PB_EMPTY 0 ..., expected 1
   * - set by an offered sample that is not taken
     - empty sample offered, not taken: read 00000101, expected 00000001
   * - set by any all-zero sample
     - all-zero samples, none empty: read 00000100, expected 00000000
   * - bit 8 not cleared by a write
     - PB_EMPTY cleared, BAD_POLE kept: read 00000101, expected 00000001
   * - bit 8 cleared by a write to bits 7 to 0
     - bits 7 to 0 cleared, PB_EMPTY kept: read 00000000, expected 00000100

No other run failed on any of these seven, so ``playback_empty`` alone
catches them.

Results
-------

``signoff run signoff/homer_ame_eco1.toml --only design,bench`` passed on the
patched copy: design 14 of 14, bench 16 of 16, all 12 runs ``BENCH PASS``.
The same 12 runs also pass in the simulator's four-state mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
   * - workload
     - 253 us
     - 0.90 s
   * - breaker
     - 310 us
     - 0.66 s
   * - playback
     - 37 us
     - 0.13 s
   * - ring
     - 474 us
     - 1.09 s
   * - reset_core, seed 1
     - 193 us
     - 0.51 s
   * - reset_ring, seed 2
     - 170 us
     - 0.53 s
   * - reset_both, seed 3
     - 264 us
     - 0.89 s
   * - step_edges
     - 125 us
     - 0.41 s
   * - extinct
     - 301 us
     - 1.26 s
   * - inflight
     - 672 us
     - 1.92 s
   * - sequencer
     - 422 us
     - 1.13 s
   * - playback_empty
     - 171 us
     - 0.61 s

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 bench on its RTL (CI's last bench check)
     - ECO 1 bench on the patched RTL
   * - bench runs passing
     - 11 of 11
     - 12 of 12
   * - simulated time
     - 3.12 ms
     - 3.39 ms
   * - wall time of all runs (budget 40 s)
     - 10.9 s
     - 10.0 s
   * - worst latency, full step
     - 27, 74 cycles
     - 27, 74 cycles

Wall times are Verilator's for each run in the bench check, which took 70 s
with its build. On release 1.1's RTL the new run fails, and stops at its
limit of 12 errors:

.. code-block:: text

   BENCH FAIL run=test=playback_empty cycle=291 ... field=register 0001: playback_empty CONFIG: read 00000001, expected 00000101 (mask ffffffff)
   BENCH FAIL run=test=playback_empty cycle=1603 ... field=amp_pb_data: sample 7fc000007fc00000 taken at edge 1603, expected 0000000000000000 (step 3, 43 left)
   BENCH FAIL run=test=playback_empty cycle=1962 ... field=amp_pb_data: empty poles: 1 empty samples taken, expected 27
   BENCH FAIL run=test=playback_empty cycle=2778 ... field=register 0002: empty poles STATUS: read 00000001, expected 00000121 (mask ffffffff)
   BENCH FAIL run=test=playback_empty cycle=2914 ... field=register 0002: empty poles: read 00000001, expected 00000101 (mask ffffffff)
   BENCH FAIL run=test=playback_empty cycle=3051 ... field=register 0002: empty poles, STATUS read again: read 00000001, expected 00000101 (mask ffffffff)
   BENCH FAIL run=test=playback_empty cycle=3702 ... field=amp_pb_valid: ready held low: valid 1 data 7fc000007fc00000, expected the empty sample of pole 1 offered
   BENCH FAIL run=test=playback_empty cycle=3840 ... field=amp_pb_valid: ready held low: empty sample not taken at edge 3837
   BENCH FAIL run=test=playback_empty cycle=3975 ... field=register 0002: empty sample taken after ready was held low: read 00000001, expected 00000101 (mask ffffffff)
   BENCH FAIL run=test=playback_empty cycle=4248 ... field=register 0002: bits 7 to 0 cleared, PB_EMPTY kept: read 00000000, expected 00000100 (mask ffffffff)
   BENCH FAIL run=test=playback_empty cycle=4521 ... field=register 0002: bit 8 and bits 31 to 9 written 0 and 1: read 00000000, expected 00000100 (mask ffffffff)
   BENCH FAIL run=test=playback_empty cycle=16639 ... field=STATUS: set and clear at one edge: PB_EMPTY 0 after a set at edge 16436 and a clearing write with B8 at edge 16425, expected 1

After the first NaN sample the playback model stops judging samples, so the
counts after it (1 empty sample, ``STATUS`` 0x121) follow from that first
failure. Nine of the eleven changed release runs also fail there, on the NaN
sample, ``STATUS`` or ``CONFIG``.

Unchecked
---------

* The set at the clear's own edge rests on a measurement, not on the
  interface. The bench takes a ``STATUS`` write to land at the same core edge
  as a ``G_OPEN`` write queued in the same clock phase, and takes a
  separation to use ``G_OPEN`` as it stands in the cycle before the poles
  change. The interface states neither.
* The core-reset cases of the subsection are not run: a sample offered in
  the cycle that ends with E2 and taken there, and a set still on its way
  when the reset asserts.
* Mutants and coverage were not run by sign-off on the patched RTL with this
  bench, and neither were the netlist runs. The survivors above were checked
  by hand only.
* Every run uses ``LANES`` = 1.
