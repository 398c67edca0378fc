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
slow corner, with one arc lane (`LANES` = 1), 113,955 synthesized cells and
seven 256x64 SRAMs in a 4:1 outline of 4200.96 x 1050.84 um (core).

![Routed layout](doc/layout_routed.png)

## Status

The design is not signed off. It is routed at full size and streamed to GDS.
The last complete whole sign-off run, r2, ended in `SIGNOFF OPEN` on the step
goal alone, whose limit has since been set for one lane (at most 83 cycles,
74 measured). The layout review then changed the RTL's array reads, the
power grid, the shift-mode constraints and the flow's margins, and run r3
judged the new layout (commit 62792fb). r3 ended with the session before DRC
reported, so it has no verdict. Every check that reported passed except two,
both from timing `scan_en` in shift mode: sign-off's crossing check reads the
scan enable's budget against two shift clocks as crossings without a bound,
which stands in `signoff/pending` as a tool row with
`make report-scan-enable` in its place, and the `[[crossing]]` entries now
name shift mode too, which no whole run has judged yet. RTL is frozen, and
the outline with it, as the RTL freeze record in `runs/` gives.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup | 6.45 ns, no negative slack | +0.205 ns (func), +0.198 ns (shift, the `scan_en` tree) | sign-off r3 |
| Hold, every corner and mode | no negative slack | +0.077 ns, fast corner | sign-off r3 |
| Latency, Thevenin word to current | at most 36 cycles | 27 cycles in every bench run | bench, sign-off r3 |
| Full 48-pole step, first word to last current | at most 83 cycles at one lane | 74 cycles | bench workload, sign-off r3 (goals not reported) |
| Static IR drop | 3% per rail | 0.07% (VDD), 0.04% (VSS), from the chip's TopMetal2 feed points | sign-off r3 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, 0 router violations | sign-off r3 (routing) |
| DRC and LVS | the kit's decks, no marker, no waiver | LVS clean in r3; DRC 0 markers in r2, not reported in r3 | sign-off r2, r3 |
| Power, workload run | | 95.4 mW (r2); r3's power check passed | sign-off r2, r3 |
| Coverage, lines and branches | 90% each | 98.6% and 97.2% | sign-off r3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off r3 |
| Synthesized cells | about 105,000 (planned for two lanes), at most 210,000 | 114,033 at one lane (113,955 at freeze) | synthesis of commit 62792fb |
| Starting utilization | 62% | 62.0% at floorplan, 65.9% routed without fill | rtl-freeze, layout checks |
| Bit slices | every lane register bit within two rows of its site | 8,914 bits, all on their sites in x and in y (r2 layout) | `make check-slices` |

Sign-off's checks and their outcome are recorded in `runs/` for runs r1, r2 and r3.
The block is flat, so flat timing across a hierarchy does not apply: there is
no hardened partition whose timing view could hide a path, and sign-off
times every path of the one level on its extracted layout.

## Own checks

The `signoff` command makes every sign-off check. These scripts cover the
rest, and each was seen to fail on a spoiled input (see `runs/`).

| Check | Make target | What it holds |
|---|---|---|
| Scan shift | `scan-check` | a pattern through each of the 16 chains of the routed netlist, chain lengths traced on the layout |
| Four-state reset | `reset-check` | no control output unknown after both resets, on the routed netlist and the RTL |
| Slices | `check-slices` | every lane pipeline bit within two rows of its assigned site, in bit order |
| Clock tree | `check-clock`, `check-clock-routed` | insertion delay and skew by clock, SRAMs apart, and port register offsets |
| Floorplan | `check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| Routed flow | `check-route` | router violations and slack of the flow, held to `signoff/pending` |
| Equivalence | `equivalence` | the routed netlist proved equal to the RTL |

## Open items

`signoff/pending` is empty. In shift mode the tester drives `clk` and
`ring_clk` from one 25 MHz clock in phase, so `scan_en` takes its 20 ns
budget against `clk` alone, and sign-off times its paths to the ring side's
flops as paths between clocks of one phase. That closed the tool row that
r3 left, and a `--only` run on the r3 layout passed `constrained`,
`crossings`, `slack`, `sdc` and `exceptions` with it. No whole run has
judged it yet.

## Documents

- `doc/plan.rst`: the specification, with budgets, floorplan and clocking.
- `doc/interface.rst`: ports, registers, ring frames, memory maps and every
  outcome where requests meet.
- `doc/arithmetic.rst`: the number formats and the bit-exact algorithms.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `doc/integration.rst`: the integration notes for the chip team.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs the `signoff` command, which is the project's sign-off, and
the synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, with OpenROAD, KLayout, Verilator and Python 3 with
pytest. Only `SIGNOFF PASS` is signed off.

## Use

    make ci          # the test command: model, unit checks, bench with coverage and mutants,
                     # the flow through detailed routing, and the checks on its results
    make gds         # synthesis to GDS in build/homer_ame
    make signoff     # a clean rebuild to GDS, the whole sign-off run and every own check
    make handoff     # GDS, abstract LEF, netlist, SDC, and SPEF and a timing model at each corner, in build/handoff
    make picture     # doc/layout_placed.png and doc/layout_routed.png

`.ci/run` installs pytest and runs `make ci`. A clean `make ci` takes 15 to 17
minutes on this machine, and a whole `make signoff` about three and a half
hours, most of it in the kit's DRC decks.
