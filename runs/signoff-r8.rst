Sign-off r8: release 1.1 and ECO 1 from a clean checkout, one after the other
=============================================================================

Run r8 is ``make signoff ECO_SIGNOFF_ARGS=--record`` in a clean clone of
commit a6d8fb5, with ``build`` linked to an empty folder and nothing else
running on the machine. It rebuilt release 1.1's layout with sign-off r5's
``final.def`` (SHA-256 1018a1ed70670bef…) and ECO 1 on it, whose
``final.def`` (302b10984dc4b71d…) is the file of ECO e1 and sign-off r7, in
about ten minutes. It then ran the two sign-off configurations one after
the other at eight threads, and every own check on both layouts. The whole
target took 14,709 s (245 minutes) and exited 0.

Release 1.1's layout passed again, with every figure of the record on r5's:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1683 s
   PASS  lvs          10 of 10 items passed, 1760 s
   PASS  drc          3 of 3 items passed, 6970 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 22 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS homer_ame: 31 passed; not applicable: frozen, rebuilt, levels

ECO 1's layout passed every check, the kit's extra DRC rules included (862
rules, no marker):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 566 s
           note: placement: frozen.except allows 47 changes
           note: clock_tree: frozen.except allows 9 changes
   PASS  gatesim      24 of 24 items passed, 758 s
   PASS  lvs          10 of 10 items passed, 1225 s
   PASS  mutants      2 of 2 items passed, 1285 s
   PASS  ir           2 of 2 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 6128 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 66 s
           note: 4 faults are planted only at a release
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS homer_ame_eco1: 31 passed; not applicable: rebuilt, levels, record

The recorded figures equal r7b's on the same layout, so ``runs/signoff.csv``
came out unchanged: setup +0.188 ns in func and +0.250 ns in shift (the
recovery of ``rst_n``), hold +0.067 ns in both modes at playback 0's
``A_DIN[38]``, 32.08 mW, IR drop 0.063% (VDD) and 0.057% (VSS), 185 cells
added and none moved. The mutant survivors are the four of bench record e1
(6, 26, 101 and 103).

Every own check passed after the two runs, on each layout: floorplan
(62.0% at placement, 65.3% on the ECO's placement), routed flow, slices
(8,914 bits on their sites), clock (18,731 and 18,740 sinks), scan shift
through all 16 chains, the four-state reset check on the routed netlist and
the RTL, and equivalence. Release 1.1's synthesized netlist was proved equal
to release 1.0's RTL in functional mode, and the ECO's patched and routed
netlists to the patched RTL.

.. code-block:: text

   PASS eco start: build/homer_ame/final.def is release 1.1's routed DEF
   check_route: PASS                       (ECO: flow setup +0.113 ns, hold +0.107 ns)
   PASS slices: 8914 bits within 7.56 um of their sites in x and in y, and in bit order
   PASS clock: 18740 sinks measured at the fast corner
   SCAN PASS build/homer_ame_eco1/final.v
   RESET PASS build/homer_ame_eco1/final.v
   RESET PASS RTL
   EQUIVALENCE PASS .../build/homer_ame_eco1/eco_synth.v
   EQUIVALENCE PASS .../build/homer_ame_eco1/final.v

DRC took 6,970 s on release 1.1's layout and 6,128 s on ECO 1's, each run
alone on the machine, against 5,454 s (r5), 6,461 s (t1), 6,871 s (r7) and
12,303 s (r4) before. The first extra deck was again most of each, 105 and 91
minutes (DRC run time d1), well within the 540 minutes that patience 3
allows.

Comparing the two reports showed what the frozen table does not hold.
The mean arrival of ``clk`` is 1.992 ns on the ECO layout against 1.975 ns
(slow), 1.303 against 1.287 ns (typical) and 0.901 against 0.887 ns (fast),
and the worst clock-pin slew at typical is 95 ps at the new
``u_prefetch.storage[0][64]`` flop against 55 ps. A comparison of the two
DEFs' clock nets found 19 of 6,657 with new wiring. Nine are the leaves
that took the new flops, eight are other leaf, branch and gate-output nets,
one is a branch of ``ring_clk``, and one is the root wire from the
``clk`` pin to ``clkbuf_0_clk``, which the ECO's detailed route redrew with
a detour down to Metal2, adding delay ahead of every sink. The ECO passes
every clock check with these figures, and the hand-off h4 models carry the
new arrival. A later round would hold the clock wires as special nets while
the changed nets are routed.

.. code-block:: text

   slew/func/typ_1p20V_25C | 55.377 ps (at most 150), u_fault_sequencer.cfg_read_data[41]$_DFF_P_/CLK       (1.1)
   slew/func/typ_1p20V_25C | 95.291 ps (at most 150), u_playback_streamer.u_prefetch.storage[0][64]$_DFF_P_/CLK  (ECO 1)

Release 1.1's layout is now judged ``SIGNOFF PASS`` from clean checkouts in
r5, r7 and r8, and ECO 1's for the first time in a whole run. The release
run followed on this layout (``runs/release-1.2.rst``).

What was not run: density and the SRAMs' interiors, as in every sign-off
of this block. The hand-off views are not built by ``make signoff``;
hand-off h4 built and checked them from the same ECO layout.
