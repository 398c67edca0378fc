Faults f1: own checks planted in sign-off
=========================================

Sign-off's ``faults`` check plants each ``[[fault]]`` of the configuration in a
copy of the project and its build, runs the fault's command on a clean copy
and on the spoiled one, and wants a pass on the first and a failure with the
given text on the second. We entered the five own checks that a planted fault
can show. Each fault's build step spoils one built file with a script of
``tests/faults`` or ``tests/corrupt_netlist.py``, and its command is the plain
make target, so the check itself runs unchanged.

.. list-table::
   :header-rows: 1

   * - Fault
     - Built file and change
     - Command
     - Release only
   * - ``slice_bit_moved_along_row``
     - ``final.def``: the slice bit
       ``lane[0].u_arc_lane.u_mul_voltage.stage1_exponent[5]`` moved 18.9 um
       east along its row
     - ``make check-slices``
     - no
   * - ``parameter_sram_turned``
     - ``5_place.def``: the parameter SRAM ``u_param_a.u_macro`` turned to FN
     - ``make check-floorplan``
     - no
   * - ``port_register_off_tree``
     - ``6_cts.def``: the clock pin of port register ``close_pin[0]`` moved
       from its leaf to the clock port's net
     - ``make check-clock``
     - yes
   * - ``scan_input_tied_low``
     - ``final.v``: the scan input of the same slice bit tied low
     - ``make scan-check``
     - yes
   * - ``reset_pin_tied_inactive``
     - ``final.v``: the reset pin of ``u_playback_streamer.amp_pb_valid``
       tied inactive
     - ``make reset-check``
     - yes

The last three read the whole netlist at both corners or simulate it, so they
run only with ``--release``.

Run
---

A ``--only faults`` run cannot include release-only faults, and a release
run cannot take ``--only``. So we ran ``--only faults`` on a scratch copy of
the configuration with the ``release`` keys removed, on the r3 layout in the
working build (commit 51a8a42). It took 931 s.

::

   PASS  faults       5 of 5 items passed, 931 s
   slice_bit_moved_along_row | the command exited with 2 and printed 'FAIL slices'
   parameter_sram_turned     | the command exited with 2 and printed 'FAIL sram_rows'
   reset_pin_tied_inactive   | the command exited with 2 and printed 'RESET FAIL'
   scan_input_tied_low       | the command exited with 2 and printed 'SCAN FAIL'
   port_register_off_tree    | the command exited with 2 and printed 'is not on a built tree'

Before that run, each spoiled file was also checked by hand with the same
make targets on copies in a scratch folder, with the same outcome.

What is not covered
-------------------

The routed flow check (``check-route``) and the equivalence proof have no
fault entry. The first reads the router's and the flow's reports, which a
planted fault does not rewrite. The second keeps its own switch,
``EQUIVALENCE_CORRUPT=1``, which swaps two inputs of one gate in a copy of
the netlist (tools notes, section Equivalence), and it was not rerun here.
The hand-off checks keep their own fault switches (``ABSTRACT_FAULT``,
``TIMING_FAULT``, hand-off record).
