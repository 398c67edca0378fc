First bench and mutant runs
===========================

The testbench was written from the specification and the interface while the
RTL was written, and first run on the whole RTL at ``LANES`` = 1. Nine of its
eleven runs passed at once. Two failed, and each failure was traced to its
cause before anything changed.

The playback run read ``PB_LATE`` 235 where the interface gives 336, since
seven steps were dropped at their first strobe with 48 samples each. The RTL
marked such a step only for the handover, so its samples counted as late
only while the earlier step was still being read, and the rest were stored
in the dropped buffer. A per-parity flag now marks the step for the merge
(commit ba84b72).

.. code-block:: text

   BENCH FAIL run=test=playback cycle=5533 time=35687.850ns field=PB_LATE:
   playback: 235, expected one of 336 (steps dropped at their first strobe: ...

The sequencer run expected ``RUN`` still high while the end entry waited, but
the RTL had already ended the list. A cycle trace showed the RTL right and
the bench wrong: the first strobe makes ``STEP_COUNT`` 1, so it runs one ahead
of the bench's step numbers. The end entry moved to step 13, and the bench's
own sequencer model now waits for an end entry's step too (commit 7b82602).

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench runs passing
     - 9 of 11
     - 11 of 11
   * - worst latency
     - 27 cycles
     - 27 cycles
   * - full step
     - 74 cycles
     - 74 cycles
   * - mutants, all modules
     - not run
     - 25 of 30 (bar 26)
   * - mutants, control logic
     - not run
     - 12 of 20 (bar 14)

The mutant run took 8 minutes on eight cores. Its survivors are the breaker
timer's reset and one timer bit, a strobe condition of the closing timer, the
NaN test of ``fp_compare`` in the Cassie floor, the ``HAZARD_COUNT`` address
decode, the enable of the first lane clock-gate group, a ``sign_valid`` bit,
and the pole-state file's ring decode, parameter-set and epoch logic. Each
needs a better test, and they stand open in signoff/pending. Coverage has not
been measured yet.
