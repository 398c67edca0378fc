Release run of HOMER-AME 1.3
============================

The release run is ``signoff run signoff/homer_ame_eco2.toml --release -j 8``
in a clean clone of commit de80c11, on the layouts that sign-off r9 built.
The clone's ``build`` held a copy of r9's flow results, with release 1.1's
``final.def`` (SHA-256 1018a1ed70670bef…), release 1.2's
(302b10984dc4b71d…) and ECO 2's (879b8dba5ac3f827…). The flow's inputs at
de80c11 are those of r9's commit 643bb2d, which changed only documents and
the recorded figures since. A release applies the release bars, fails on
any open item, compares the lock, plants all five faults of the ECO 2
configuration and leaves out the kit's extra DRC rules, as it does for any
block over 10,000 cells. Sign-off r9 ran those rules on the same GDS with no
marker.

The run took 2,512 s and exited 0 with ``SIGNOFF PASS`` at the release
bars. The summary, with notes left out:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 149 s
   PASS  frozen       7 of 7 items passed, 766 s
   PASS  drc          3 of 3 items passed, 1901 s
   PASS  gatesim      24 of 24 items passed, 1931 s
   PASS  mutants      2 of 2 items passed, 1971 s
   PASS  rtl          7 of 7 items passed, 2146 s
   PASS  lvs          10 of 10 items passed, 2403 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 85 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS homer_ame_eco2: 32 passed; not applicable: rebuilt, levels

The lock held every locked file, ECO 2's limits among them, and no row is
pending:

.. code-block:: text

   lock files      0 of 31 locked files are missing or changed
   lock pending    0 pending rows are not on the locked list
   lock limits     0 locked limits files of this name are not included

Each own check failed on its planted fault:

.. code-block:: text

   start_layout_moved                    the command exited with 2 and printed 'FAIL eco2 start'
   changed_flop_reset_pin_tied_inactive  the command exited with 2 and printed 'RESET FAIL'
   slice_bit_moved_along_row             the command exited with 2 and printed 'FAIL slices'
   changed_flop_scan_input_tied_low      the command exited with 2 and printed 'SCAN FAIL'
   parameter_sram_turned                 the command exited with 2 and printed 'FAIL sram_rows'

The reset fault cuts the reset of ``request``, whose next state ECO 2
changes. Left unknown, the request crosses into the core as an unknown
access, and ``amp_pb_valid`` goes unknown 552 ns after release. The scan
fault ties the scan input of ``done`` low, and chain 15, the ring chain,
shifts out wrong bits:

.. code-block:: text

   RESET FAIL amp_pb_valid is x at 872.36 ns, 552.36 ns after release
   ERROR: tests/reset_x_tb.sv:236: RESET FAIL 740 unknown control output values
   SCAN FAIL chain 15 bit 2 after 170 shifts: scan_out 0, expected 1

The record check compared r9's 15 figures and the run's two bench figures,
all within 2%. Release 1.3 is commit de80c11.

What this run left out: the kit's extra DRC rules (run in r9), metal
density, and the SRAMs' interiors, as in every release.
