First synthesis and the lane count
==================================

The first full synthesis of the RTL at 6.45 ns, at the slow corner with the
kit's cell and SRAM views, decided ``LANES``. The requirements plan two lanes
of about 40,000 cells and 25,000 cells for the rest, and accept one to three
lanes. Both counts are flat netlists before scan insertion, from the commit
that added the ring slave and top (5aaefea) with ``LANES`` set on the
synthesis command line.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area with SRAMs (mm2)
     - SRAMs
   * - 1
     - 113,574
     - 18,720
     - 2.458
     - 7
   * - 2
     - 188,111
     - 29,806
     - 3.786
     - 9

One lane comes out at about 65,700 cells, not 40,000. Its two reciprocals
take 12,700 cells, the square root 15,300 and the eight multipliers 26,500.
These widths are fixed by the bit-exact arithmetic, and every cell serves the
current or the update. The rest of the block is about 51,000 cells, most of
it the pole-state file of 48 entries, the contact-event timestamps and the
sample and arc queues.

We set ``LANES`` = 1, which comes nearest the planned 105,000 cells (113,574,
8% over) and stays inside the size that sign-off handles on this machine. Two
lanes would be 188,111 cells, 79% over the plan and above the 150,000 cells
that a flat sign-off run fits here.

The cost is throughput. A full step of 48 poles now issues in 48 cycles, and
its last current leaves 47 + 27 = 74 cycles after the first word. The locked
step goal of 59 cycles is the formula 48 / ``LANES`` + 35 at two lanes. At one
lane the formula gives 83, so the goal stands open in signoff/pending until
the limit is set anew. The latency of 27 cycles against 36 is unchanged. One
lane also means seven SRAMs instead of nine, and its own floorplan.

Cells, registers and SRAMs by unit, from a synthesis that kept the hierarchy
(116,584 cells in all, against 113,574 flat):

.. list-table::
   :header-rows: 1

   * - Instance
     - Cells
     - Registers
     - SRAMs
   * - ``lane[0].u_arc_lane``
     - 65,669
     - 9,046
     - 2
   * - ``lane[0].u_pole_state_file``
     - 16,664
     - 2,227
     - 0
   * - ``u_history_recorder``
     - 15,214
     - 3,451
     - 2
   * - ``u_playback_streamer``
     - 9,773
     - 2,178
     - 2
   * - ``u_fault_sequencer``
     - 6,383
     - 1,194
     - 1
   * - ``u_ring_slave``
     - 2,422
     - 476
     - 0
   * - top (pin registers, strobe tree, reset)
     - 459
     - 148
     - 0

Inside the lane, ``u_sqrt_cassie`` has 15,252 cells, each ``fp_recip`` about
6,330, each ``fp_mul`` about 3,300 and each ``fp_add`` about 1,420. Synthesis
estimated the clock met with 0.18 ns to spare with its layout estimate, and a
worst slack of -1.46 ns with wires by fan-out alone.
