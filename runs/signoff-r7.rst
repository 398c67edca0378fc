Sign-off r7: release 1.1 and ECO 1 from a clean checkout
========================================================

Run r7 is ``make signoff ECO_SIGNOFF_ARGS=--record`` in a clean clone of
commit 57df941. It rebuilt release 1.1's layout in about six minutes, with
sign-off r5's ``final.def`` (SHA-256 1018a1ed70670bef…), and ECO 1 on it in
about three (``final.def`` 302b10984dc4b71d…). It then ran the two
sign-off configurations side by side at seven threads each, and every own
check on both layouts. The whole target took 8,654 s.

Release 1.1's layout passed again:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1610 s
   PASS  ir           2 of 2 items passed, 1849 s
   PASS  drc          3 of 3 items passed, 6871 s
   SIGNOFF PASS homer_ame: 31 passed; not applicable: frozen, rebuilt, levels

The ECO's run passed its first 17 checks, frozen among them, and was then
killed for memory as the DRC decks ended (its process held 12.9 GB, and the
other run about as much). Its first two extra DRC decks had ended with no
marker, but the check was not judged, and the run wrote no figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 1003 s
           note: placement: frozen.except allows 47 changes
           note: clock_tree: frozen.except allows 9 changes
   bash: line 6: 26170 Killed   signoff run signoff/homer_ame_eco1.toml -j 7 --record ...

Every own check passed on both layouts: floorplan, routed flow, slices,
clock (18,731 and 18,740 sinks), scan shift through all 16 chains, the
four-state reset check on each netlist and RTL, equivalence of each netlist
with its RTL, release 1.1's synthesized netlist against release 1.0's RTL,
and the ECO's patched netlist and layout netlist against the patched RTL.
The target still failed, on the killed run.

Run r7b is ``signoff run signoff/homer_ame_eco1.toml --record --only`` with
every check but DRC and the faults, on r7's ECO layout in r7's clone, alone
on the machine, in 1,524 s. It passed all 29, with setup +0.188 ns and
hold +0.067 ns, power 32.08 mW against r5's 32.03, IR drop 0.063%, 185
cells added and none moved, and mutants 93.3% (control 90.0%). Its figures
are the ECO's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 572 s
   PASS  power        4 of 4 items passed, 788 s
   PASS  gatesim      24 of 24 items passed, 981 s
   PASS  mutants      2 of 2 items passed, 1016 s
   PASS  ir           2 of 2 items passed, 1243 s
   PASS  lvs          10 of 10 items passed, 1398 s
   PASS  rtl          7 of 7 items passed, 1524 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL homer_ame_eco1 (not signed off): 29 passed; not applicable: rebuilt, levels, record; not run: drc, faults

Fix: ``make signoff`` now runs the two configurations one after the other.
Not run: the ECO's DRC, its faults and its release run.
