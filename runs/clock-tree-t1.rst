Clock-tree report t1: the clock trees of releases 1.0 and 1.1
=============================================================

Release 1.1's clock trees hold 6,368 buffers and inverters where 1.0's held
3,564, and ``clk`` reaches the registers 0.263 ns later at the slow corner
(sign-off r4 and r5). Report t1 counts both trees by level and by clock-gate
subtree to find where the cells and the delay went. It changes no layout.
The explanation and the base-layer options are in the plan (Clocks and
resets, Clock tree of release 1.1).

Run
---

``make report-clock-tree`` at commit 22f8cb2, at two threads, on two routed
layouts, each with an extraction of its own at the slow corner:

* release 1.1, the ``final.def`` of sign-off r5 (SHA-256
  1018a1ed70670bef...), with r5's slow extraction (c3813806789bd887...)
* release 1.0 as measurement m1 rebuilt it, from the copy in m1's sign-off
  power run (de22939c17868ad0...), with m1's extraction

m1's power run kept only the typical extraction (6945b2d85b35102a...).
Sign-off forms its slow set from the same nominal extraction with the
capacitance unit at 1.12 pF, so we made the slow file for 1.0 by that one
change of its header. Both runs give sign-off's own mean arrivals, 1.712 and
0.801 ns for 1.0 (r4) and 1.975 and 1.176 ns for 1.1 (r5), which checks the
walk, the timing and the derived extraction together. Each run took about a
minute.

The report fails where it can't run. On a copy of the 1.1 layout whose
``clk`` port was moved to an empty net it stopped with ``clk reaches no
sinks``, and with constraints that define no clock with ``no clocks in``
and the constraints' file name.

Report lines, release 1.1
-------------------------

.. code-block:: text

   clk: 6264 buffers and inverters, 10 levels
   level        trunk  gated  total  gates  sinks  gated
   clk 1            1      0      1      0      0      0
   clk 2            1      0      1      0      0      0
   clk 3            3      0      3      0      0      0
   clk 4           15      0     15      3      0      0
   clk 5           28      3     31     24      0      0
   clk 6           24     34     58    113      0      0
   clk 7           55    259    314     86      0      0
   clk 8           96   1280   1376     53      0   2129
   clk 9          546   3902   4448      0   1818  14519
   clk 10           0     17     17      0      0     97
   clk trunk leaf buffers: 546
   clk loads of the gates: sg13g2_buf_16:275 sg13g2_buf_4:8
   clk trunk sinks: 1818, mean depth 9.00 cells
   clk gated sinks: 16745, mean depth 8.88 cells
   clk SRAM clock pins: 7, other sink pins: 0
   ring_clk: 104 buffers and inverters, 8 levels
   ring_clk trunk leaf buffers: 17
   ring_clk loads of the gates: sg13g2_buf_16:8
   ring_clk trunk sinks: 38, mean depth 7.26 cells
   ring_clk gated sinks: 130, mean depth 7.00 cells
   unit                  gates  level   span  sinks  depth buffers leaves  bound    <=8 buffers
   lane stage groups        12   5.08   1299   8959   8.86   1722   1419   1125      0      0
   pole-state file          97   6.99    550   2176   9.00   1485   1229    296     48     49
   fault sequencer          52   6.98    204    946   9.00    320    262    131      1      2
   history recorder         85   6.47    389   2800   9.00    994    775    412      4      6
   playback streamer        25   5.44   1504   1616   8.56    842    683    204      0      0
   ring register block       8   6.00   1005    248   8.87    132    100     33      1      5
   ring frame port           8   4.75    253    130   7.00     62     47     17      6     30
   leaf clusters         leaves  bound  60 um 120 um shared
   clk free-running         546    228    373    282
   ring_clk free-running     17      5     12      9
   lane stage groups       1419   1125   1175   1140   1128
   pole-state file         1229    296   1096    702    278
   fault sequencer          262    131    199    143    122
   history recorder         775    412    608    428    361
   playback streamer        683    204    536    311    213
   ring register block      100     33     78     56     65
   ring frame port           47     17     30     22     20
   lane[*].u_pole_state_file.count_gates[*].u_gate                         48    6-6         49     52
   lane[*].u_pole_state_file.entry_gates[*].u_gate                         48   38-38      1412   1038
   u_history_recorder.pending_gates[*].u_gate                              48   41-49       814    569
   u_playback_streamer.sample_lane[*].u_sample_fifo.entry_gates[*].u_gate    16   71-71       675   2156
   slow clk mean arrival: registers 1.975 ns, SRAMs 1.963 ns
   slow clk mean arrival at the cells of each level: 0.088 0.318 0.607 0.882 1.092 1.253 1.484 1.711 1.811 1.857
   slow ring_clk mean arrival: registers 1.176 ns
   slow arrival (ns)      gate in      out    sinks
   clk free-running             -        -    1.970
   ring_clk free-running        -        -    1.164
   lane stage groups        1.093    1.318    1.981
   pole-state file          1.382    1.601    1.982
   fault sequencer          1.416    1.640    1.950
   history recorder         1.317    1.541    1.944
   playback streamer        1.167    1.393    2.001
   ring register block      1.256    1.484    1.984
   ring frame port          0.646    0.857    1.180

The unit lines count each unit's gates below the trunk: the mean level of
its gates, the mean span of a gate's registers in um, the mean depth of its
registers, and the gates of at most 8 registers with the buffers below them.
The leaf clusters are the report's own estimate, which comes out about 1.2
times below the builder's leaves on both layouts. ``shared`` counts a unit's
clusters if a leaf could take the registers of every gate of the unit.

Report lines, release 1.0
-------------------------

.. code-block:: text

   clk: 3520 buffers and inverters, 9 levels
   clk 7          158     89    247      0      0      0
   clk 8         1054    522   1576      0   5711   2177
   clk 9          575   1050   1625      0   3893   6782
   clk trunk leaf buffers: 1545
   clk loads of the gates: sg13g2_buf_16:12
   clk trunk sinks: 9604, mean depth 8.41 cells
   clk gated sinks: 8959, mean depth 8.76 cells
   ring_clk: 44 buffers and inverters, 4 levels
   unit                  gates  level   span  sinks  depth buffers leaves  bound    <=8 buffers
   lane stage groups        12   5.00   1299   8959   8.76   1682   1417   1125      0      0
   leaf clusters         leaves  bound  60 um 120 um shared
   clk free-running        1545   1201   1289   1235
   lane stage groups       1417   1125   1176   1137   1135
   slow clk mean arrival: registers 1.712 ns, SRAMs 1.671 ns
   slow clk mean arrival at the cells of each level: 0.088 0.275 0.473 0.683 0.868 1.100 1.297 1.497 1.546
   slow ring_clk mean arrival: registers 0.801 ns
   lane stage groups        0.842    1.058    1.717

What it shows
-------------

The 7,786 control registers that 1.1 gates on ``clk`` left the trunk, which
lost 1,069 cells, and cost 3,773 cells below their 267 gates. Each gate
output starts with a root buffer of its own, and a leaf takes one gate's
registers only. A gate's registers lie where their data is, a pole-state
entry's over 1,038 um and a sample FIFO entry's over 2,156 um, so the
control units' leaves hold 2.6 registers where 1.0's trunk leaves held 6.2. The groups interleave: with shared leaves the
estimate for these units falls from 2,517 clusters to 1,039.

The mean depth of a register grew by only 0.31 cells, since the builder
lifts the control gates to levels 5.4 to 7.0. The lane's gate and subtree
take the same time as at 1.0, but the trunk above them is 0.251 ns slower,
nearly all of the 0.263 ns. We read this as the builder balancing the lane
and the free-running registers against the control branches, whose gate,
root buffer and spreading levels take 0.53 to 0.83 ns below the gate's clock
pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - buffers and inverters, ``clk`` and ``ring_clk``
     - 3,520 and 44
     - 6,264 and 104
   * - levels, ``clk`` and ``ring_clk``
     - 9 and 4
     - 10 and 8
   * - ``clk`` trunk, below the lane's gates, below the control gates
     - 1,838, 1,682, none
     - 769, 1,722, 3,773
   * - leaf buffers of both trees, registers a leaf
     - 2,998, 6.2
     - 5,078, 3.7
   * - mean depth of a ``clk`` register
     - 8.58 cells
     - 8.89 cells
   * - ``clk`` at the lane's gates and at the registers, slow
     - 0.842 and 1.712 ns
     - 1.093 and 1.975 ns

What failed or went unchecked
-----------------------------

Nothing failed. The arrivals are at the slow corner only, and 1.0's rest on
its typical extraction with the slow capacitance put in by hand. The report
says where the delay lies but not why the builder put it there, so the
balancing is our reading. Every base-layer figure in the plan is an
estimate from these counts and has not been built, since the ECO keeps the
tree.
