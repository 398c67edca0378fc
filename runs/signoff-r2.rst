Second whole sign-off run
=========================

Run r2 repeats the whole ``signoff run`` of ``signoff/homer_ame.toml`` in
both modes on the layout that the flow of commit 13c6b3f builds. Every stage
input of that commit hashes to the same content as the layout of run r1, so
make rebuilt nothing, and the layout is r1's. What changed since r1 is the
project's side of two checks: the pending list lost its two mutant rows, and
``runs/signoff.csv`` holds the figures of r1. The run used eight cores on a
kept copy of the results:

.. code-block:: text

   signoff run signoff/homer_ame.toml -D results=build/runs/r2 -j 8 --out build/signoff/r2

The run ended in ``SIGNOFF OPEN``: every check passed except the step goal,
whose locked figure was set for two lanes and which stands in
``signoff/pending``. The mutant check now passes on its own bars, and the
record check finds the run's figures equal to the committed ones. The run
took 3 hours 12 minutes, most of it in DRC (11,475 s), whose maximal extra
rule set runs flat on one thread. The summary, in part:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 353 s
   PASS  crossings    7 of 7 items passed, 421 s
   PASS  electrical   19 of 19 items passed, 756 s
   PASS  slack        39 of 39 items passed, 765 s
   PASS  equiv        6 of 6 items passed, 990 s
   PASS  clocks       16 of 16 items passed, 1365 s
   PASS  gatesim      22 of 22 items passed, 1902 s
   PASS  power        4 of 4 items passed, 2072 s
   PASS  routing      6 of 6 items passed, 2098 s
   PASS  lvs          10 of 10 items passed, 2530 s
   PASS  mutants      2 of 2 items passed, 2559 s
   PASS  ir           2 of 2 items passed, 2820 s
   PASS  drc          3 of 3 items passed, 11475 s
           note: density was not checked
   OPEN  goals        1 of 2 items passed, 0 s
           fail bench_step_cycles: 74 (at most 59) [open: 74 cycles at LANES = 1 (47 + 27); ...]
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN homer_ame (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The project's own checks then ran on the same results, as ``make signoff``
runs them, and all passed in 28 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - 7 passed, 0 failed
   * - check-route
     - 0 router violations, flow setup +0.242 ns, flow hold +0.082 ns
   * - check-slices
     - 8,914 bits, worst distance 0 rows
   * - check-clock-routed
     - port register offsets -0.058 to +0.061 ns (clk), 18,729 sinks
   * - scan-check
     - 16 chains, 2,474 shifts, 0 wrong bits
   * - reset-check
     - 1,392 values over 600 cycles, 0 unknown, on the routed netlist and the RTL
   * - equivalence
     - routed netlist equal to the RTL

Compared with r1:

.. list-table::
   :header-rows: 1

   * - Item
     - r1
     - r2
   * - verdict
     - SIGNOFF FAIL (mutants, record), goals open
     - SIGNOFF OPEN, goals open
   * - mutants
     - fail on two obsolete pending rows
     - pass, 29 of 30 and 19 of 20
   * - record
     - error, no committed figures
     - pass, 17 of 17
   * - setup, hold (ns)
     - +0.166, +0.030
     - +0.166, +0.030
   * - power (mW), IR drop VDD and VSS
     - 95.4, 0.052%, 0.059%
     - 95.4, 0.052%, 0.059%

The timing, power, IR and electrical reports are the same as r1's line for
line, as expected from the same layout and constraints, so the table of
slack by mode and corner in the record of r1 stands for this run too. The
worst setup slack is +0.166 ns (func, slow corner) and the worst hold slack
+0.030 ns (fast corner, both modes).

What was not checked
--------------------

The same items as in r1 stay unchecked. The rtl check leaves 1,304 of 58,282
compare points to 20,000 random cycles, in the lane's adder and square root
stages, while the project's own equivalence run proves the routed netlist
equal to the RTL in full. The crossing check reads structure only. Power
leaves out glitches, since its activity comes from a run without cell delays.
DRC did not check metal density, which the kit's rules judge after fill, since
the block carries no metal fill. DRC and LVS treat the SRAMs as black boxes.
The two mutant survivors stay, both described in the record of the bench
against the surviving mutants.
