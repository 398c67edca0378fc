RTL freeze
==========

The RTL is frozen as last changed in commit ba84b72, the RTL of the first
whole sign-off run (r1). From here on an RTL change needs a reason from a
report, a review or a failing test, and the outline below stays fixed.

No RTL change was called for by the runs that led here. The first routed
layouts missed timing because of the flow's wire estimates, not the logic
(see the record of routed runs), and the bench's new tests for the mutant
survivors found no fault in the RTL.

Freeze synthesis
----------------

The synthesis that fixes the outline is the flow's own, of the frozen RTL at
``LANES`` = 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, SRAMs and clock gates included
     - 113,955
   * - Registers
     - 18,722
   * - Standard cell area as synthesized
     - 1,810,838 um2
   * - Standard cell area with every flop at its scan twin's size
     - 2,083,134 um2
   * - SRAM area, seven RM_IHPSG13_1P_256x64_c2_bm_bist
     - 652,264 um2

Outline
-------

At 62% starting utilization the cells with scan flops and the SRAMs need
4,411,932 um2 of core. A 4:1 rectangle of that area, snapped to the rows
(3.78 um) and sites (0.48 um), is a core of 4200.96 x 1050.84 um, which
gives 61.96%. With the 2.4 um margin on each side the die is 4205.76 x
1058.40 um. The flow now takes this outline as ``CORE_SIZE`` in
``flow/settings.mk`` instead of computing it.

Known warnings kept at freeze
-----------------------------

Synthesis warns that three reads can pass the end of an array: the flop
FIFO's head read (five entries, a three-bit index), and the queue and FIFO
selects of the history recorder and the playback streamer, which have one
entry at ``LANES`` = 1. Each index wraps or is held below its array's size,
so no read passes the end in operation, and the equivalence check allows any
netlist value where the RTL would give an unknown. They stay as written.
