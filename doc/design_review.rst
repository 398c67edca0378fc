HOMER-AME design review
=======================

The plan was reviewed before design work by readings that had only the
requirements and the plan, and a second reading of the plan added five more
cases. Each row gives the failing case as it was shown, its severity, the fix
now in the specification, and the test or run that covers it. The bench runs
are named as the testbench names them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A stage group gated by the valid of the stage before it gets no more
       edges after a step's last word, so the last words wait for the next
       step, or a valid inside its own group repeats the last word.
     - Valid bits and write enables run on the free clock. A group's enable
       is the OR of the valids entering its stages.
     - Bench run step_edges (last word of a step, one-word step), on RTL and
       both netlists.
   * - R2
     - high
     - After an extinction g decays to zero, so r = inf, i = 0 and
       u = 0 * inf is NaN on playback, and "i is zero" logged a current zero
       every step, wrapping the arc ring within a few steps.
     - g is floored at ``G_MIN`` and held at +inf while closed. A current
       zero is a sign change between nonzero currents.
     - Bench run extinct (several hundred steps extinguished, V = 0 from
       reset).
   * - R3
     - high
     - Cassie's equation is linear in g squared. The plan's linear form gave
       1.368 G against the exact 1.186 G for g = 2G at a = 0.368, and the
       model repeated the error.
     - The Cassie branch uses the exact form with a square root, bit-exact
       in the model.
     - Model test against the closed-form solutions in double precision,
       which also fails the old form. Bench cases in both regimes.
   * - R4
     - medium
     - A reclose set g = +inf, which logged a reignition, and the next
       separation logged another.
     - Reignition is detected only while the contacts are open. Close and
       separation clear the extinction flag.
     - Bench run breaker (trip, extinction, reclose, trip, history checked
       entry by entry).
   * - R5
     - medium
     - The ring side learned of a core reset only through a synchronizer, so
       a ring write ending just after ``rst_n`` fell was performed after the
       release.
     - The ring side's copy of the core reset asserts with ``rst_n`` and
       releases through ``ring_clk`` flops. Waiting requests end as
       ``REFUSED``. The core ignores requests while in reset, and the
       minimum reset outlasts the copy's delay.
     - Bench runs reset_core and reset_both (reset in each ring phase of a
       transfer, access in the first cycle after the reset).
   * - R6
     - medium
     - At three lanes two lanes wrote one single-port playback macro in one
       cycle, and six parameter macros need 4,947 um of north edge. At one
       lane the step takes 74 cycles against 59.
     - Each lane feeds a sample queue and a merge writes one sample a cycle.
       The floorplan is drawn for two lanes. The step limit follows
       48 / ``LANES`` + 35.
     - Bench run playback (48 poles at full rate). First synthesis record of
       the ``LANES`` choice.
   * - R7
     - high
     - About 8,600 scan flops a lane leave almost no area for logic inside
       the requirements' 1.9 mm2.
     - The outline is set from the measured area at RTL freeze. Lane logic
       may use free sites inside a slice.
     - First synthesis record (cells, flops and area by unit). First
       placement (utilization, slice check).
   * - R8
     - medium
     - An 80 um pin gap holds about 93 flop sites, and gap 1 needs about 113
       port, strobe and reset registers.
     - Gaps are about 130 um, and port registers fill the gap and the rows
       south of it.
     - Floorplan check in CI (pin sides, keep-outs). Port-register skew
       report at sign-off.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A contact change while a word of that pole is in flight is undone by
       the word's write-back. A close at cycle 20 is overwritten with
       g = 1e-30 at the write-back, or a separation is overwritten with
       +inf, so the arc never extinguishes.
     - A 2-bit epoch per pole is bumped by every contact change and ring
       write of the pole. A write-back whose epoch differs, or that meets a
       change at its own edge, is cancelled with its flags and events.
     - Bench run inflight (close, separation and ring write in each cycle of
       the window and one cycle either side).
   * - S2
     - high
     - Playback samples carry no pole index and the merge order depended on
       arbitration, and one lost sample shifted every later one.
     - Samples are stored by pole index and streamed once per selected pole
       per step in ascending order. Steps are dropped whole and the
       selection changes at the handover.
     - Bench run playback (order, drops, selection change).
   * - S3
     - medium
     - A pin register on ``amp_pb_ready`` made the block accept a sample
       twice or lose one.
     - ``amp_pb_ready`` is the one input without a pin register and drives
       the playback output registers' next state directly.
     - Bench run playback (one-cycle ready pulses, long stalls). Port
       budget at sign-off.
   * - S4
     - medium
     - The ring side's copy of the core reset changed inside the setup
       window of the ring flops that use it, which could leave the slave
       idle with its request high.
     - Two further ``ring_clk`` flops that ``rst_n`` does not clear, and only
       their output reaches the ring state machine.
     - Clock-domain crossing check at sign-off. Bench run reset_both (reset
       in each ring phase).
   * - S5
     - medium
     - An asynchronous core reset changes SRAM address and enables inside
       their setup and hold window, so the event list can be damaged by a
       core reset.
     - The core reset synchronizer samples ``rst_n`` for both the assertion
       and the release. The internal reset is then timed by recovery and
       removal checks to every flop.
     - Static timing at sign-off (recovery and removal). Bench run
       reset_core (event list intact after a reset in mid-walk).
