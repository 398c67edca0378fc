Release run of HOMER-AME 1.0
============================

The release run is ``signoff run signoff/homer_ame.toml -j 3 --release`` in
a clean clone of commit ab0e55d. The clone's layout was built by
``make signoff`` at commit dbf6586, whose flow inputs are those of ab0e55d;
``make gds power-sources`` at ab0e55d rebuilt no stage, and its ``final.def``
is identical to that of sign-off r4. A release applies the release bars,
fails on any open item, runs the three release-only faults (clock check,
scan shift and reset check) beside the other two, and leaves out the kit's
extra DRC rules, as it does for any block over 10,000 cells. Sign-off r4 ran
those rules on the same GDS.

Two earlier release runs on this layout were ended by the kernel's
out-of-memory killer while r4 ran beside them (the sign-off process itself
held about 11.5 GB in each run), and a third start was stopped by us before
``runs/signoff.csv`` held the release layout's figures. The run recorded here
ran at three cores with the same memory beside r4's DRC.

Run
---

The run took 132 min 17 s and exited 0, with the verdict ``SIGNOFF PASS`` at
the release bars:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    6 of 6 items passed, 123 s
   PASS  antenna      1 of 1 items passed, 608 s
   PASS  grid         7 of 7 items passed, 779 s
   PASS  placement    3 of 3 items passed, 795 s
   PASS  crossings    10 of 10 items passed, 851 s
   PASS  equiv        6 of 6 items passed, 3330 s
   PASS  lvs          10 of 10 items passed, 3707 s
   PASS  power        4 of 4 items passed, 3860 s
   PASS  drc          3 of 3 items passed, 4585 s
   PASS  bench        15 of 15 items passed, 4933 s
   PASS  macros       7 of 7 items passed, 4933 s
   PASS  electrical   19 of 19 items passed, 4933 s
   PASS  parasitics   3 of 3 items passed, 4936 s
   PASS  corners      12 of 12 items passed, 4945 s
   PASS  slack        39 of 39 items passed, 4945 s
   PASS  coverage     3 of 3 items passed, 5262 s
   PASS  routing      6 of 6 items passed, 5911 s
   PASS  exceptions   3 of 3 items passed, 5968 s
   PASS  constrained  19 of 19 items passed, 5970 s
   PASS  clocks       16 of 16 items passed, 5970 s
   PASS  sdc          23 of 23 items passed, 5971 s
   PASS  ir           2 of 2 items passed, 6096 s
   PASS  gatesim      22 of 22 items passed, 6331 s
   PASS  rtl          7 of 7 items passed, 6666 s
   PASS  mutants      2 of 2 items passed, 6818 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 1086 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS homer_ame: 31 passed; not applicable: frozen, rebuilt, levels

Each own check failed on its planted fault:

.. code-block:: text

   parameter_sram_turned     the command exited with 2 and printed 'FAIL sram_rows'
   slice_bit_moved_along_row the command exited with 2 and printed 'FAIL slices'
   reset_pin_tied_inactive   the command exited with 2 and printed 'RESET FAIL'
   scan_input_tied_low       the command exited with 2 and printed 'SCAN FAIL'
   port_register_off_tree    the command exited with 2 and printed 'is not on a built tree'

The record check found every figure equal to ``runs/signoff.csv``, which
sign-off r4 wrote anew with the same values. DRC ran the kit's 590 main
rules with no marker. The mutant draw left the same survivors as r4: 12 and
14 of the 30 over all modules and 104 of the control draw, which the second
bench record explains.

What failed or went unchecked
-----------------------------

Nothing failed and nothing was open. Left out are the extra DRC rules, by
the release's own rule for blocks over 10,000 cells (r4 ran all 862 rules
on the same GDS), ``frozen`` and ``rebuilt``, which the configuration does
not use, and ``levels``, since the block is flat. The run's cores were held
to three so that it could share the machine's memory with r4, which made it
slower than a whole run at eight cores would be, and changed no figure.
