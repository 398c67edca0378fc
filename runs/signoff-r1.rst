First whole sign-off run
========================

Run r1 is the first whole ``signoff run`` of ``signoff/homer_ame.toml`` in
both modes (``func`` and ``shift``), on the routed layout of the flow at
commit 793072b. A clean rebuild at commit 2809029 gives the same DEF and GDS
byte for byte, so the figures hold for the committed flow. The run used six
cores and was started on a kept copy of the results:

.. code-block:: text

   signoff run signoff/homer_ame.toml -D results=build/runs/r1 -j 6 --out build/signoff/r1

Every check of the layout, timing, power and function passed, DRC and LVS
included, and the run ended in ``SIGNOFF FAIL`` on two project checks. The
step goal stays open, since its locked figure was set for two lanes. The
run took 3 hours 11 minutes, of which the kit's DRC decks took most: the
maximal extra rule set runs flat on one thread and alone took about three
hours on this 4.45 mm2 die.

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   19 of 19 items passed
         note: 448 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        39 of 39 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 11446 s
         note: density was not checked
   OPEN  goals        1 of 2 items passed
         fail bench_step_cycles: 74 (at most 59) [open: 74 cycles at LANES = 1 (47 + 27); ...]
   FAIL  mutants      2 of 4 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for homer_ame: run once with --record, and commit it
   SIGNOFF FAIL homer_ame (not signed off): 27 passed; failed: mutants, record; open: goals

Worst slack by mode and corner, from the run's timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - slow, 1.08 V, 125 C
     - +0.166
     - +0.242
   * - func
     - typical
     - +1.742
     - +0.145
   * - func
     - fast, 1.32 V, -40 C
     - +2.302
     - +0.030
   * - shift
     - slow
     - +1.325
     - +0.242
   * - shift
     - fast
     - +4.411
     - +0.030

The static IR drop is 0.05% on VDD with the supply fed only where the chip's
TopMetal2 pairs cross the block's TopMetal1 straps (770 feed points on VDD,
784 on VSS), at 95.4 mW from the workload run.

Mutants, the record and pending rows
------------------------------------

The run read ``signoff/pending`` as it stood at its start, with the two
mutant rows, while the bench had already gained the tests that catch 29 of
30 and 19 of 20 mutants. The mutant check therefore failed on its pending
rows alone ("nothing fails under the pending row"). The rows are gone since
commit 53db147, and CI's mutant run on that bench passes.

The record check compares a run's main figures with ``runs/signoff.csv``,
which did not exist yet. It was written afterwards by a run of the checks
that give those figures, with ``--record``, on the same kept results.

.. code-block:: text

   figures: bench_latency_cycles=27 bench_step_cycles=74 synth_cells=1.1395e+05 die_area_um2=4.4514e+06
   core_area_um2=4.4145e+06 cell_area_um2=2.2572e+06 wire_length_um=8.7235e+06 power_mw=95.358
   period_ns=6.45 setup_slack_ns=0.1664 hold_slack_ns=0.03035 timed_endpoints=84368 exceptions=20

What was not checked
--------------------

The run's rtl check proves most compare points and leaves 1,304 of 58,282 to
20,000 random cycles, in the lane's adder and square root stages. The
crossing check reads structure only. Activity for power comes from a run
without cell delays, so glitch power is left out. DRC did not check metal
density, since the layout has no metal fill yet, and treats the SRAMs as
black boxes.
