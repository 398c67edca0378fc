Runs
====

Each row is one run of the flow at full size. Slack is in ns, at the slow
corner for setup and the fast corner for hold, with the SDC's derates and
uncertainty, ideal clocks and estimated wires before the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - s1
     - 5aaefea
     - 2
     - synthesis
     - -1.28 (fan-out wires)
     - -1152.6
     -
     -
     -
     - 2.95
     - first synthesis and the lane count
   * - s2
     - 5aaefea
     - 1
     - synthesis
     - -1.46 (fan-out wires)
     - -528.0
     -
     -
     -
     - 1.81
     - first synthesis and the lane count
   * - p1
     - 820cb2e
     - 1
     - detailed placement
     - +0.347
     - 0
     - -0.251
     - not routed
     - not routed
     - 2.16
     - first placement
