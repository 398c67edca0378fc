Bench against the surviving mutants
===================================

The first mutant run left five survivors of 30 drawn over all modules and
eight of 20 in control logic (see the record of the first bench and mutant
runs). We traced each one to the stimulus or the check that the bench lacked
before changing anything, and measured coverage on the same bench for the
first time. The RTL is unchanged.

Cause
-----

Coverage was not the problem. The first measurement already gave 98.5% of
lines and 97.4% of branches, so every survivor sat on code that the bench
reached but did not judge.

The timer field of ``BREAKER`` was checked for a few breakers only, with
delays of at most three steps, and the reset check masked it off. A high timer
bit stuck at 0, a closing-timer condition stuck at 1 in breaker 14 (the
timer then counts every cycle) and a timer flop without its reset all went
unseen. The ``BREAKER`` register resets to 0, so the field is fully defined
after a core reset.

The pole registers were read after reset for poles 0 and 47 alone. Ring
writes of ``G`` and ``FLAGS`` went to poles 2 and 5, and list parameter-set
actions to poles 3 and 4. So a decode fault of any other pole's entry stayed
hidden, and so did a ``sign_valid`` flop that reads 1 while the state holds
0, which only a ``FLAGS`` read of an open pole with no word since its
separation shows (the failing run named pole 44). Writes to
read-only registers came before any count was nonzero, which hid a decode that
clears ``HAZARD_COUNT`` on a write to ``CONFIG``. ``G_MIN`` was never a NaN,
so the NaN test in the compare of the Cassie floor had no effect.

Two epoch mutants let the pole's epoch return to its old value after two
changes. Every in-flight trial changed a pole once. Two changes inside one
word's flight of 57 cycles can only be a separation followed by a ring
write, since ring frames are at least 62 core cycles apart. The word must
then have read the pole while its contacts were still closed.

Fix
---

All changes are in the bench, in existing runs, and every check follows the
interface document and the arithmetic document.

.. list-table::
   :header-rows: 1

   * - Run
     - Added
   * - ring
     - ``G`` and ``FLAGS`` of all 48 poles at their reset values. Writes to
       ``ID``, ``CONFIG``, ``RDATA_HI`` and the other block registers while
       the counts are nonzero, with the counts and ``STATUS`` checked after
       them. One ``G`` write and a ``FLAGS`` write to every pole, with all 48
       poles read back.
   * - sequencer
     - All 16 breakers opening on delays of 0xFFF0 to 0xFFFF steps, read
       before and after a strobe, then a core reset after which every
       ``BREAKER`` register must read 0. Closing on delays of 0xFFE0 to
       0xFFEF, read across a strobe, then trips that abandon every close. List
       actions switch the parameter set of all 48 poles, and every
       ``FLAGS`` register is read.
   * - step_edges
     - ``G_MIN`` set to a quiet NaN, with three words of each of 12 open
       poles, half in the Cassie branch (``i_th`` = 0) and half in the Mayr
       branch (``i_th`` = +inf). By the floor's definition g' is kept, and a
       NaN there shows in the next word's current.
   * - inflight
     - For each of the 48 poles in turn, words read while its breaker is
       opening, the separation at the strobe, and a ring write of ``G`` that
       lands about 10 cycles later. A word sent after the write must use the
       written ``G``.

A first version of the timer and in-flight tests still left three survivors
(29 of 30, 16 of 20). The drawn timer bit belonged to breaker 4, which the
sequencer run had left open, so the opening test never loaded its timer. The
epoch mutants sit in the entries of poles 6 and 11, and the first in-flight
test used pole 4 alone. The closing delays now also set the high bits, and
the in-flight test covers every pole. Before the second sign-off run, each
survivor was also put by hand into a scratch copy of the RTL outside the
repository and the new check was seen to fail, for example:

.. code-block:: text

   BENCH FAIL run=test=sequencer cycle=18511 ... field=BREAKER[11]: timers opening: read f7f40001, expected fff40001
   BENCH FAIL run=test=sequencer cycle=21494 ... field=register 0130: timers after a core reset: read fffe0000, expected 00000000
   BENCH FAIL run=test=inflight cycle=92223 ... field=sol_out_cur[0]: pole 27 sampled at edge 92196 ...: c3865410, expected c2f4e5e1
   BENCH FAIL run=test=ring cycle=66010 ... field=FLAGS[30]: ring pole decode: read 00000001, expected 00000011

Results
-------

Coverage comes from
``signoff run signoff/homer_ame.toml --only lock,design,bench,coverage -j 4 --out build/signoff/cov``
and mutants from
``signoff run signoff/homer_ame.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mut``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench runs passing
     - 11 of 11
     - 11 of 11
   * - lines covered (bar 90%)
     - 98.49%, 1890 of 1919
     - 98.59%, 1892 of 1919
   * - branches covered (bar 90%)
     - 97.36%, 737 of 757
     - 97.49%, 738 of 757
   * - mutants, all modules (bar 26)
     - 25 of 30
     - 29 of 30
   * - mutants, control logic (bar 14)
     - 12 of 20
     - 19 of 20
   * - simulated time, 11 runs
     - 2.45 ms
     - 3.12 ms
   * - bench wall time, 11 runs
     - not taken by sign-off
     - 13.5 s (16.3 s with coverage)
   * - worst latency, full step
     - 27, 74 cycles
     - 27, 74 cycles

The wall time is the sum of the 11 runs in the last mutant run's bench
check, and the mutant run took about 9 minutes at ``-j 4``. The final mutant
run reported:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 544 s
           note: survivor 12 (all): rtl/clock_gate.sv:9: lane[0].u_arc_lane.u_gate_stages_1_9.enable stuck at 1 ...
           note: survivor 104 (control): rtl/pole_state_file.sv:154: lane[0].u_pole_state_file.close_hit[27] stuck at 0 ...

Open
----

Two survivors stay, and we found no legal input that shows either.

* All modules, 12: the clock gate of lane stages 1 to 9 stuck enabled. Those
  stages then also load in cycles without a word, which changes only what
  ``sol_out_cur`` and ``sol_out_pole`` show while ``sol_out_valid`` is low.
  The interface leaves those values open, so the bench does not check them.
* Control, 104: contacts made on one pole (entry 27 in the mutant's naming)
  no longer change its epoch. Contacts made also set ``closed``, which by
  itself refuses a write-back while it holds, and the pole can only open
  again at a later strobe. That strobe comes at least 128 cycles on, after
  every word in flight at the contact change has written back.

After the array index fix of the layout review, the mutant draw changed and
a third survivor came in (28 of 30 caught, still above the bar of 26; control
19 of 20, one proved equivalent).

* All modules, 14: the prefetch queue's ``full`` stuck at 0. The streamer
  reads an SRAM only while fewer than five reads are outstanding, and the
  samples in the queue plus the reads in flight always equal that count, so
  the five-entry queue is never pushed while full and no port can show the
  mutant. The bench may not reach inside the design (sign-off's design check
  fails ``bench/inside`` on a hierarchical reference), and the flattened
  netlist that sign-off mutates keeps no ``full`` net to observe, so a
  white-box check was tried in a scratch copy and not kept.

Coverage passes without exclusions. What stays uncovered is the lane round
robin of the recorder and the streamer, which one lane never reaches, the
``scan_mode`` reset bypass, the saturation of the 16-bit counts (65,535
events), a ring access that has to wait for the sequencer, recorder or
streamer, a ring request withdrawn by a ring reset while the core works on
it, a default arm and a few special cases of the floating-point units.

The epoch is two bits, so four changes in one flight would alias. The ring
frame length and the 128-cycle strobe spacing allow at most two, so this
holds, but it rests on those two limits. The in-flight double-change test
checks the contact history by its entry count alone, since the runs before it
check contact entries one by one.
