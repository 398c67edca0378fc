Sign-off r9: ECO 2 from a clean checkout
========================================

Run r9 is the ECO 2 part of ``make signoff`` in a clean clone of commit
643bb2d, with ``build`` linked to an empty folder: the flow of release 1.1,
ECO 1 and ECO 2 (``make gds power-sources``, ``make eco eco-gds``, ``make
eco2 eco2-gds``), then ``signoff run signoff/homer_ame_eco2.toml -j 8
--record``, ``make eco2-start`` and ``make eco2-checks``. A ``make ci`` in
another clean clone ran beside it for the first 38 minutes.

The three layouts took 520 s to build. Release 1.1's and release 1.2's
``final.def`` came out byte for byte as sign-off r8 signed them off, and
ECO 2's as run e2 built it in the working checkout:

.. code-block:: text

   1018a1ed70670bef1b455c3b141506ad6191d54f594b6481867c9e7b89d5a636  build/homer_ame/final.def
   302b10984dc4b71d48212425900d1d76ff848e068c118f969a2bb510eeacd6b1  build/homer_ame_eco1/final.def
   879b8dba5ac3f82702537c1a5d9955bca22fdfb7e9f318f5a8c12f63c44e489e  build/homer_ame_eco2/final.def

The sign-off run took 7,558 s and passed every check, the kit's extra DRC
rules included (862 rules, no marker). The summary, with most notes left
out:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 141 s
   PASS  coverage     3 of 3 items passed, 447 s
   PASS  slack        39 of 39 items passed, 548 s
   PASS  frozen       7 of 7 items passed, 591 s
           note: placement: frozen.except allows 12 changes
   PASS  power        4 of 4 items passed, 878 s
   PASS  gatesim      24 of 24 items passed, 1385 s
   PASS  lvs          10 of 10 items passed, 1461 s
   PASS  mutants      2 of 2 items passed, 1667 s
   PASS  ir           2 of 2 items passed, 1773 s
   PASS  rtl          7 of 7 items passed, 2006 s
   PASS  drc          3 of 3 items passed, 6942 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 76 s
           note: 3 faults are planted only at a release
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS homer_ame_eco2: 31 passed; not applicable: rebuilt, levels, record

The frozen table held ports, pins, pin order, outline, placement and the
clock tree with no change beyond the 12 removed cells it lists. The goals
read 0 cells moved and 29 added against the plan's 40. The mutant survivors
are the four of bench record e1 (6, 26, 101 and 103), none in the ring
frame port. Coverage is 98.6% of lines and 97.4% of branches.

The own checks followed. The start check, floorplan (65.4%), routed flow,
slices (8,914 bits on their sites), clock (18,740 sinks at both corners),
scan shift through all 16 chains, the four-state reset check on the routed
netlist and on the patched RTL, and the proof of the patched netlist passed.
The proof of the routed netlist against the patched RTL ended undecided at
its 1,200 s budget, with 132 compare points of the lane's reciprocal left,
as in the first proof of run e2, so ``make eco2-checks`` exited 1. The
prover's lines are in the tools record "Equivalence of the netlists with the
RTL", section ECO 2 proofs.

The same proof on r9's netlist, run again by hand with the same script,
passed in 201 s at four threads and in 143 s at eight, and it passed in
297 s in run e2 and in 190 s in the ``make ci`` beside r9, where ECO 1's
routed netlist took 898 s of the same budget. The prover's search varies
from run to run, and both undecided runs shared the machine with a sign-off
run. We list this as a weakness of the check and do not count an
undecided run as a pass. The equivalence script now runs an undecided proof
once more, and passes only on an equivalent verdict. With a 20 s budget it
ran the proof twice and failed, as it must.

.. code-block:: text

   PASS eco2 start: build/homer_ame_eco1/final.def is release 1.2's routed DEF
   check_route: PASS
   PASS slices: 8914 bits within 7.56 um of their sites in x and in y, and in bit order
   PASS clock: 18740 sinks measured at the fast corner
   SCAN PASS build/homer_ame_eco2/final.v
   RESET PASS build/homer_ame_eco2/final.v
   RESET PASS RTL
   EQUIVALENCE PASS .../build/homer_ame_eco2/eco_synth.v
   EQUIVALENCE PASS .../build/homer_ame_eco2/final.v             (run again, four threads)

The recorded figures equal release 1.2's of r8 but for the ECO's own
counts, synthesized cells (100,919 against 100,902) and wire length
(8,791,546 against 8,790,170 um):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r8)
     - ECO 2 (r9)
   * - Setup, slow corner, func and shift
     - +0.188, +0.250 ns
     - +0.188, +0.249 ns
   * - Hold, fast corner, func and shift
     - +0.067, +0.067 ns
     - +0.067, +0.067 ns
   * - Mean arrival of ``clk``, slow, typical, fast
     - 1.992, 1.303, 0.901 ns
     - 1.992, 1.303, 0.901 ns
   * - Worst clock-pin slew, typical
     - 95 ps
     - 95 ps
   * - Power, typical corner, workload
     - 32.08 mW
     - 32.08 mW
   * - Static IR drop, VDD and VSS
     - 0.063%, 0.057%
     - 0.063%, 0.057%
   * - Cells added, removed, moved
     - 185, 47, 0
     - 29, 12, 0
   * - Nets routed again, sign-off's count
     - 573
     - 88
   * - Mutants caught, all and control
     - 93.3%, 90.0%
     - 93.3%, 90.0%
   * - DRC time, extra rules included
     - 6,128 s
     - 6,942 s

Release 1.2's layout was not judged again in r9. Its ``final.def`` is the
file that r8 signed off, and the configuration ``homer_ame_eco1``, the RTL,
bench and patches that it reads and the make targets of its faults are
unchanged since r8. The release run of ``homer_ame_eco1`` at commit
de80c11, on r9's layouts, passed it again (release 1.2 record). The whole
``make signoff``, which also runs the command on the 1.1 and 1.2 layouts
with the extra DRC rules, was not run in this form, so release 1.1's layout
was last judged in r8.
