Release run of HOMER-AME 1.2
============================

The release run is ``signoff run signoff/homer_ame_eco1.toml --release -j 8``
in a clean clone, on the layouts that sign-off r8 built. The clone's
``build`` held a copy of r8's flow results, with release 1.1's ``final.def``
(SHA-256 1018a1ed70670bef…) and ECO 1's (302b10984dc4b71d…). A release
applies the release bars, fails on any open item, compares the lock, plants
all six faults of the ECO configuration and leaves out the kit's extra DRC
rules, as it does for any block over 10,000 cells. Sign-off r8 ran those
rules on the same GDS with no marker.

First run: a fault that was no fault
------------------------------------

The first run, in a clone of commit a6d8fb5, took 2,372 s and ended in
``SIGNOFF FAIL``. Every check passed but ``faults``, where the reset fault
was not caught:

.. code-block:: text

   FAIL  faults       5 of 6 items passed, 800 s
           fail new_flop_reset_pin_tied_inactive: the command exited with 0 and did not print 'RESET FAIL'
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL homer_ame_eco1 (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels

The fault tied the reset pin of ``pb_empty_pulse`` inactive. That register
loads ``amp_pb_valid && amp_pb_ready && amp_pb_empty`` every cycle, and
``amp_pb_valid`` is held low through a core reset, so without its reset the
register still holds 0 from the first clock edge of the reset on. The
four-state check rightly passed it, since nothing the chip sees changes.
Sign-off plants a fault marked for release only in a release run, so this
was the first run to plant it.

Looking for a new flop whose missing reset does show, we found a weakness of
the check itself. ``STATUS`` bit 8, a new sticky bit, left unknown by a cut
reset, stays unknown until software clears it, but the check read only
``ID`` over the ring and passed that netlist too. The check now reads
``STATUS`` after ``ID`` and runs 800 core cycles after release in place of
600, and the ECO's fault cuts the reset of ``status_bits[8]``. On r8's
layouts the new check passes release 1.1's routed netlist and RTL and the
ECO's routed netlist and patched RTL, and fails as planted:

.. code-block:: text

   RESET FAIL ring_dout is 0000000x at 4087.30 ns, 3767.30 ns after release      (status_bits[8] cut)
   RESET FAIL amp_pb_valid is x at 324.11 ns, 4.11 ns after release              (release 1.1's fault)
   RESET PASS .../pb_empty_pulse cut                                             (no fault, as above)

Second run
----------

The second run, in a clean clone of commit aa79fd9 with the same copy of
r8's results, took 2,566 s and exited 0 with ``SIGNOFF PASS`` at the release
bars. The flow's inputs are those of a6d8fb5, so the layouts are r8's. The
summary, with notes left out:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 623 s
   PASS  gatesim      24 of 24 items passed, 1561 s
   PASS  mutants      2 of 2 items passed, 1716 s
   PASS  drc          3 of 3 items passed, 1742 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 1795 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       6 of 6 items passed, 755 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS homer_ame_eco1: 32 passed; not applicable: rebuilt, levels

The lock held every locked file of release 1.1, and no row is pending:

.. code-block:: text

   lock files      0 of 30 locked files are missing or changed
   lock pending    0 pending rows are not on the locked list

Each own check failed on its planted fault:

.. code-block:: text

   faults new_flop_reset_pin_tied_inactive  the command exited with 2 and printed 'RESET FAIL'
   faults start_layout_moved                the command exited with 2 and printed 'FAIL eco start'
   faults slice_bit_moved_along_row         the command exited with 2 and printed 'FAIL slices'
   faults new_flop_scan_input_tied_low      the command exited with 2 and printed 'SCAN FAIL'
   faults parameter_sram_turned             the command exited with 2 and printed 'FAIL sram_rows'
   faults new_flop_off_tree                 the command exited with 2 and printed 'is not on a built tree'

Every figure of the record lay on r8's: setup +0.18765 ns, hold +0.06719
ns, 32.078 mW, 100,902 synthesized cells and 2,232,614 um\ :sup:`2` of
placed cells.

.. list-table::
   :header-rows: 1

   * - Release run
     - Commit
     - Checks passed
     - Faults caught
     - Verdict
   * - first
     - a6d8fb5
     - 31
     - 5 of 6
     - ``SIGNOFF FAIL``
   * - second
     - aa79fd9
     - 32
     - 6 of 6
     - ``SIGNOFF PASS``

What went unchecked
-------------------

The release run leaves out the kit's extra DRC rules (r8 ran them), density
and the SRAMs' interiors, as every release of this block does. The hand-off
views are not among sign-off's checks. Hand-off h4 built them from the same
ECO layout and every hand-off check passed; they were not built again at
aa79fd9, whose hand-off scripts are those of h4.

Again at release 1.3's commit
-----------------------------

With ECO 2 built on it, release 1.2's layout was judged again at the release
bars: ``signoff run signoff/homer_ame_eco1.toml --release -j 8`` in the
clean clone of commit de80c11 that the release 1.3 run used, on sign-off
r9's layouts, whose ``final.def`` of release 1.2 is byte for byte r8's. It
took 3,674 s, beside a ``make ci``, and exited 0:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 817 s
   PASS  drc          3 of 3 items passed, 2084 s
   PASS  gatesim      24 of 24 items passed, 2100 s
   PASS  mutants      2 of 2 items passed, 2135 s
   PASS  faults       6 of 6 items passed, 1347 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS homer_ame_eco1: 32 passed; not applicable: rebuilt, levels

All six faults were caught as before, and the lock held 31 files, ECO 2's
limits among them. The kit's extra DRC rules were left out, as in every
release run. r8 ran them on this GDS.
