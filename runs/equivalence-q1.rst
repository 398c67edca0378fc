Equivalence q1: the 1.1 design against release 1.0's RTL
========================================================

The 1.1 RTL must behave at the ports exactly as release 1.0's does with
``scan_en`` low. The equivalence tool compares RTL with a gate netlist, not
two RTL designs, so ``make equivalence-release`` proves release 1.0's RTL
(taken from commit ab0e55d by ``git show``) equal to a netlist of the 1.1
RTL, and ``make equivalence`` and sign-off's ``equiv`` check tie that
netlist to the 1.1 RTL and to the layout. The job
(``tools/equivalence_release.yaml``) lets each library clock gate stand for
the enable of its registers, and holds a clear's last clock edge as settled
(``race: hold``), since a gate in front of reset registers opens during
reset and the removal check keeps that edge inside the reset.

Runs
----

.. list-table::
   :header-rows: 1

   * - Netlist
     - Job
     - Verdict
     - Time
   * - placed, first 1.1 layout (gates opened by the internal reset)
     - ``scan_en`` low, the plain RTL job (gates as cells, no race hold)
     - not equivalent at the sequencer's gated registers
     - 72 s
   * - same
     - ``scan_en`` low
     - equivalent
     - 211 s
   * - same, with two inputs of one lane gate swapped
     - ``scan_en`` low
     - not equivalent, as planted
     - 77 s
   * - placed, gates opened by the synchronizer's output
     - ``scan_en`` low
     - not equivalent at ``u_fault_sequencer.step_count``
     - 68 s
   * - same
     - ``scan_en`` and ``scan_mode`` low
     - undecided, 118 points of the lane's square-root product
     - 1,192 s (budget)
   * - same
     - same, budget 3,600 s and eight threads
     - equivalent
     - 2,726 s
   * - synthesized, same RTL
     - same
     - equivalent
     - 134 s
   * - synthesized, with the lane gate swapped
     - same
     - not equivalent, as planted
     - 61 s

The third run found a real difference, though not one of function. In test
mode (``scan_mode`` high) the reset pin reaches the registers at once
through the synchronizer's bypass, while the gates open on the synchronizer's
own output, two clock edges late. A reset that ended in test mode could let
a gated register load once where release 1.0's held. The tester holds both
resets inactive through shift and capture, as the plan states, so the job
now holds ``scan_mode`` low too, with that reason written beside it.

The lane's RTL is the same in both releases, but its synthesized form is
not, and on the placed netlist the tool needed 45 minutes to match the
square-root multiply. On the synthesized netlist it took two minutes, so
the make target proves against that netlist.

Not checked
-----------

The proof covers functional mode only. Scan shift is covered by the scan
shift check on the routed netlist.
