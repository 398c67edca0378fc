# HOMER-AME

HOMER-AME is the breaker arc-model engine of a relay-test real-time simulator.
Every 2 us step the network solver sends each breaker pole's Thevenin
equivalent, and the block returns the pole's arc current 27 cycles later,
then advances the pole's arc conductance by an exact Mayr or Cassie step. A
fault sequencer opens and closes 16 three-phase breakers from a timed event
list and the relay's trip and close inputs, a history recorder logs contact
and arc events, a playback streamer sends chosen poles' voltage and current to
the amplifier interface, and a configuration ring gives the host access to
every register and memory.

It is one flat block, `homer_ame`, on IHP SG13G2 at 155 MHz (6.45 ns) at the
slow corner, with one arc lane (`LANES` = 1), 113,574 synthesized cells and
seven 256x64 SRAMs in a 4:1 outline.

![Placed layout](doc/layout_placed.png)

## Status

The design is not signed off. It is placed at full size on its floorplan.
Clock tree, routing, GDS and a whole sign-off run are the next work.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 6.45 ns | setup slack +0.347 ns at placement, before clock tree and routing | run p1 (820cb2e) |
| Latency, Thevenin word to current | at most 36 cycles | 27 cycles in every bench run | bench, commit 7b82602 |
| Full 48-pole step, first word to last current | at most 59 cycles (locked for two lanes) | 74 cycles at one lane, open | bench workload, commit 7b82602 |
| Mutants caught | 26 of 30, 14 of 20 in control | 25 of 30, 12 of 20, open | sign-off mutants, commit 7b82602 |
| Synthesized cells | about 105,000, at most 210,000 | 113,574 | run s2 (5aaefea) |
| Starting utilization | 62% | 61.9% at floorplan, 63.7% placed | run p1 (820cb2e) |
| Static IR drop | 3% per rail | not measured yet | |
| Hold, fast corner | no negative slack | -0.251 ns at SRAM inputs at placement, before hold repair | run p1 (820cb2e) |
| Setup and hold at both corners after routing | no negative slack | not measured yet | |

All eleven bench runs pass on the RTL through sign-off's bench check. The
mutant bars are missed (25 of 30 caught against 26, and 12 of 20 in control
logic against 14), and the survivors need better tests. These and the step
goal, whose locked figure was set for two lanes, stand open in
`signoff/pending`. The block is flat,
so flat timing across a hierarchy does not apply.

## Documents

- `doc/plan.rst`: the specification, with budgets, floorplan and clocking.
- `doc/interface.rst`: ports, registers, ring frames, memory maps and every
  outcome where requests meet.
- `doc/arithmetic.rst`: the number formats and the bit-exact algorithms.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, Verilator and Python 3 with pytest. Only
`SIGNOFF PASS` is signed off.

## Use

    make ci          # the test command: model, unit checks, bench, flow, early sign-off, floorplan check
    make place       # synthesis to detailed placement in build/homer_ame
    make picture     # doc/layout_placed.png from the placed design

`.ci/run` installs pytest and runs `make ci`.
