Release run of HOMER-AME 1.1
============================

The release run is ``signoff run signoff/homer_ame.toml --release -j 8`` in
a clean clone of commit 0ced844, whose ``runs/signoff.csv`` holds sign-off
r5's figures. The clone's ``build`` held a copy of r5's flow results (commit
574d06b). ``make gds power-sources`` at 0ced844 rebuilt no stage, rewrote
the feed points unchanged, and left ``final.def`` with SHA-256
1018a1ed70670bef..., the layout of r5. A release applies the release bars,
fails on any open item, compares the lock, plants all five faults, and leaves
out the kit's extra DRC rules, as it does for any block over 10,000 cells.
Sign-off r5 ran those rules on the same GDS with no marker.

Run
---

The run took 1,997 s and exited 0 with ``SIGNOFF PASS`` at the release
bars. The summary, with the notes on scan inputs and mutant survivors left
out:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  bench        15 of 15 items passed, 95 s
   PASS  placement    3 of 3 items passed, 107 s
   PASS  antenna      1 of 1 items passed, 163 s
   PASS  grid         7 of 7 items passed, 178 s
   PASS  crossings    10 of 10 items passed, 221 s
   PASS  macros       7 of 7 items passed, 267 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 334 s
   PASS  parasitics   3 of 3 items passed, 412 s
   PASS  electrical   19 of 19 items passed, 412 s
   PASS  corners      12 of 12 items passed, 414 s
   PASS  slack        39 of 39 items passed, 414 s
   PASS  exceptions   3 of 3 items passed, 753 s
   PASS  clocks       16 of 16 items passed, 754 s
   PASS  constrained  19 of 19 items passed, 754 s
   PASS  sdc          23 of 23 items passed, 754 s
   PASS  power        4 of 4 items passed, 762 s
   PASS  gatesim      22 of 22 items passed, 1014 s
   PASS  rtl          7 of 7 items passed, 1085 s
   PASS  routing      6 of 6 items passed, 1086 s
   PASS  mutants      2 of 2 items passed, 1166 s
   PASS  lvs          10 of 10 items passed, 1186 s
   PASS  ir           2 of 2 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 1607 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 374 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS homer_ame: 31 passed; not applicable: frozen, rebuilt, levels

The lock held every bench file to release 1.0's, and the project lists no
pending row:

.. code-block:: text

   lock files      0 of 4 locked files are missing or changed
   lock pending    0 pending rows are not on the locked list

Each own check failed on its planted fault:

.. code-block:: text

   faults reset_pin_tied_inactive   the command exited with 2 and printed 'RESET FAIL'
   faults slice_bit_moved_along_row the command exited with 2 and printed 'FAIL slices'
   faults parameter_sram_turned     the command exited with 2 and printed 'FAIL sram_rows'
   faults scan_input_tied_low       the command exited with 2 and printed 'SCAN FAIL'
   faults port_register_off_tree    the command exited with 2 and printed 'is not on a built tree'

Every figure of the record lay on r5's: setup +0.18765 ns, hold +0.075776
ns, 32.028 mW against 32.029 mW recorded, 100,814 synthesized cells and
2,230,857 um\ :sup:`2` of placed cells.

The run took a quarter of release 1.0's 132 minutes, since it ran alone at
eight parallel checks where 1.0's ran at three beside sign-off r4's DRC.

What went unchecked
-------------------

The release run leaves out the kit's extra DRC rules (r5 ran them), density
and the SRAMs' interiors, as every release of this block does. The hand-off
views are not among sign-off's checks. Hand-off h3 built and checked them,
again in r5's clean checkout.
