Measurement m1: where release 1.0 spends power and scan-enable buffers
======================================================================

Run m1 measured the release 1.0 layout before the 1.1 changes. We rebuilt
the layout with ``make final`` at commit 5ac3122 (the scripts and RTL of
release 1.0), ran ``signoff run --only power`` on it into its own folder,
and read the power report with ``make report-power`` (``flow/power_by_unit.py``).
Sign-off gave 94.135 mW, the figure of sign-off r4, so the layout is the
released one. The scan-enable tree was read with ``make
report-scan-enable`` (``flow/scan_enable_report.tcl``) on the clock-tree
database, with wires estimated from the placement, and its names were
counted on the routed DEF.

Power by unit
-------------

The script sums sign-off's per-instance power by unit. A clock-tree buffer's
power is shared among the units of the registers below it, in proportion to
their number.

.. code-block:: text

   unit                 registers register mW  gates mW  tree mW
   lane                      9046        4.06      0.03     1.82
   pole-state file           2227       13.11      0.00     5.62
   fault sequencer           1194        7.91      0.00     2.90
   history recorder          3452       22.40      0.00     8.20
   playback streamer         2181       12.66      0.00     6.11
   ring slave                 476        2.13      0.00     1.16
   top                        148        1.52      0.00     0.44
   total                    18724       63.79      0.03    26.24
   clock tree: 3564 buffers and inverters, 26.24 mW
   all instances: 94.14 mW

The lane's 12 clock gates are open 2.8 to 3.7% of the time on the workload,
so its 9,046 registers take 4.1 mW. The control units' 9,530 registers take
58.2 mW and their share of the tree 24.0 mW, although almost none of them
changes in a given cycle. The script also gives each register group's
changes per cycle, which bounds its load enable's duty from below. The
largest groups:

.. code-block:: text

   register group                                        bits      mW  changes
   u_history_recorder.pending_stamp                      1968  12.933  0.00000
   lane.u_pole_state_file.conductance                    1536   8.782  0.00021
   u_playback_streamer.sample_lane.u_sample_fifo.storage 1136   6.494  0.00075
   u_history_recorder.arc_queue.u_queue.storage           608   3.738  0.00001
   lane.u_pole_state_file.in_flight                       288   1.910  0.00020
   u_playback_streamer.u_prefetch.storage                 320   1.802  0.00247
   u_fault_sequencer.breaker_timer                        256   1.704  0.00000
   u_fault_sequencer.close_delay                          256   1.704  0.00000
   u_fault_sequencer.open_delay                           256   1.703  0.00000
   u_history_recorder.command_kinds                       128   0.828  0.00000

Nearly all of this is the clock pin's internal power of a register that
holds its value, which a clock gate removes, so release 1.1 gates these
groups by their load condition.

The scan-enable tree
--------------------

``scan_en`` reaches 18,736 pins (18,724 scan flops and 12 clock gates). On
the routed layout it runs through 3,682 buffers, named by the step that put
them in: 3,399 ``rebuffer``, 282 ``fanout`` and the port buffer. On the
clock-tree database the tree is 72 buffers deep:

.. code-block:: text

   tree: 3591 buffers and inverters, 72 deep, 18736 scan-enable pins
   inserted as rebuffer: 3399
   inserted as fanout: 191
   slow shift slack at the scan-enable pins: setup 0.165 ns, hold 0.341 ns
   slow insertion delay: 18.986 ns latest, 0.339 ns earliest
   fast shift slack at the scan-enable pins: setup 11.451 ns, hold 0.077 ns
   fast insertion delay: 8.087 ns latest, 0.145 ns earliest

Its depth has two peaks, about 170 buffers at depths 8 to 10 and about 240
at depth 39, and a tail to depth 72. Neither placement's repair (1,255
buffers in all nets) nor the clock stage's hold repair (509 buffers, none on
this tree) put in enough cells to explain it. To find the step, we reran
global placement alone on the release's power-grid database and read the
tree right after it: 3,768 ``rebuffer`` cells, 118 deep.

So the cause is the timing-driven global placement. The placer repairs
fanout, slew and capacitance as it goes and keeps the buffers. At that point
``scan_en`` is held at 0 by the functional constraints, so its net has no
timing at all, and the repair buffers it for fanout alone, one small buffer
after another. Placement's own repair, with the 20 ns budget in force, then
shortened the chain to 68 levels, just far enough to fit, with 3,520
``rebuffer`` and 203 ``fanout`` cells. Nothing ever asked the tree to be short, so it
used 19 of its 20 ns and left shift hold at +0.077 ns, the block's thinnest
margin at sign-off r4. Slew, capacitance and hold repair grew none of it.

Release 1.1 keeps the net away from the placer's repair, builds the tree
from the floorplan right after global placement, and gives repair a budget
of 5 ns, the tree's insertion target, instead of 20.

Not checked
-----------

The slacks above are on estimated wires of the clock-tree database;
sign-off r4 gives the routed figures (shift setup +0.198 ns and hold +0.077
ns on ``scan_en``). The changes-per-cycle column is a lower bound of each
group's enable duty, since a load of an equal value changes nothing.
