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
slow corner, with one arc lane (`LANES` = 1) and seven 256x64 SRAMs in a 4:1
outline of 4200.96 x 1050.84 um (core). Release 1.0 synthesized to 114,026
cells. The 1.1 RTL gates the clocks of the control units' held registers and
synthesizes to 100,814 (sign-off r5). ECO 1 changes the released 1.1 layout
in place for release 1.2: an empty playback sample is sent as zeros, and
`STATUS` and `CONFIG` gain `PB_EMPTY` and the block's revision. ECO 2
changes the 1.2 layout in place for release 1.3, so that every frame of the
configuration ring shows its read data and status byte from one state of
the slave.

![Routed layout](doc/layout_routed.png)

The picture is the routed layout of ECO 1 (ECO e1), which differs from
release 1.1's by 185 cells among 126,000. ECO 2's differs from it by 29
cells in one 226 x 57 um area, too small to show at this scale.

## Status

Release 1.3 (ECO 2) is signed off and released. Sign-off r9 rebuilt, in a
clean clone of commit 643bb2d, release 1.1's layout with r5's `final.def`
(SHA-256 1018a1ed70670bef...), ECO 1 on it with r8's (302b10984dc4b71d...)
and ECO 2 on that (879b8dba5ac3f827...). Its run of `homer_ame_eco2` ended
in `SIGNOFF PASS` with 31 checks, the kit's extra DRC rules included. Every
own check passed on the ECO 2 layout, the proof of its routed netlist on a
second run after the first ended undecided at its time budget. The release
run in a clean clone of commit de80c11, on r9's layouts, then passed at the
release bars
with nothing open and all five faults caught (`runs/release-1.3.rst`).
Release 1.2's layout is the file that r8 signed off, and it passed the
release bars again at commit de80c11 (`runs/release-1.2.rst`). The table
gives release 1.3's figures from r9, and the release 1.3 section compares
them with 1.2's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup | 6.45 ns, no negative slack | +0.188 ns (func), +0.249 ns (shift, recovery of `rst_n` behind the test bypass) | sign-off r9 |
| Hold, every corner and mode | no negative slack | +0.067 ns (func and shift, a playback SRAM's data input), fast corner | sign-off r9 |
| Latency, Thevenin word to current | at most 36 cycles | 27 cycles in every bench run | sign-off r9 (bench) |
| Full 48-pole step, first word to last current | at most 83 cycles at one lane | 74 cycles | sign-off r9 (goals) |
| Static IR drop | 3% per rail | 0.063% (VDD), 0.057% (VSS), from the chip's TopMetal2 feed points | sign-off r9 |
| Signal layers | Metal1 to Metal5 | Metal1 to Metal5, 0 router violations | sign-off r9 (routing) |
| DRC and LVS | the kit's decks, no marker, no waiver | 0 markers on 862 rules, extra rules included; LVS clean | sign-off r9 |
| Power, workload run | at most 60 mW (since release 1.1) | 32.1 mW at the typical corner | sign-off r9 |
| Coverage, lines and branches | 90% each | 98.6% and 97.4% | sign-off r9 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off r9 |
| Synthesized cells | about 105,000 (planned for two lanes), at most 210,000 | 100,919 at one lane (the RTL with both ECOs) | sign-off r9 (size) |
| Starting utilization | 62% | 62.0% at floorplan (1.1), 65.4% routed without fill | RTL freeze, `make eco2-check-floorplan` in r9 |
| Bit slices | every lane register bit within two rows of its site | 8,914 bits, all on their sites in x and in y | `make eco2-checks` in r9 |
| ECO 2, cells moved and added | none moved, at most 40 added (the plan's estimate) | 0 moved, 29 added | sign-off r9 (goals) |

Every figure is from the layouts that commit 643bb2d builds. Sign-off's
checks and their outcome are recorded in `runs/` for runs r1 to r9 and for
each release run. The block is flat, so flat timing across a
hierarchy does not apply: there is no hardened partition whose timing view
could hide a path, and sign-off times every path of the one level on its
extracted layout.

## Own checks

The `signoff` command makes every sign-off check. These scripts cover the
rest, and each was seen to fail on a spoiled input (see `runs/`). The first
five are also `[[fault]]` entries of the sign-off configuration, so that a
release run plants a fault for each and sees it fail (faults record f1).

| Check | Make target | What it holds |
|---|---|---|
| Scan shift | `scan-check` | a pattern through each of the 16 chains of the routed netlist, chain lengths traced on the layout |
| Four-state reset | `reset-check` | no control output unknown after both resets, on the routed netlist and the RTL, with `ID` and `STATUS` read over the ring |
| Slices | `check-slices` | every lane pipeline bit within two rows of its assigned site, in bit order |
| Clock tree | `check-clock`, `check-clock-routed` | insertion delay and skew by clock, SRAMs apart, and port register offsets |
| Floorplan | `check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers |
| Routed flow | `check-route` | router violations and slack of the flow, held to `signoff/pending` |
| Equivalence | `equivalence` | the routed netlist proved equal to the RTL |
| Release equivalence | `equivalence-release` | the synthesized netlist proved equal to release 1.0's RTL in functional mode, so that with `equivalence` and sign-off's `equiv` the RTL is equal to 1.0's (record q1) |
| Hand-off views | `check-handoff-timing`, `check-handoff-abstract`, `check-handoff-constraints` | each timing model against derated flat timing, the abstract against the pin order, and each mode's standalone constraints against sign-off's slacks |

`make eco-checks` and `make eco2-checks` run each of them on the ECO 1 and
ECO 2 layouts, with each ECO's netlist and patched RTL, and `make
eco-start` and `make eco2-start` hold each ECO's start to the released
routed DEF by its SHA-256. The ECO configurations plant a fault for six and
five of them.

`make report-power` (power by unit from a sign-off run's report), `make
report-scan-enable` (the scan-enable tree by depth, its insertion delay and
shift slack) and `make report-clock-tree` (the clock trees by level and by
clock-gate subtree, with arrivals where an extraction is given) are reports,
not checks.

## Open items

`signoff/pending` is empty. These items are open, or pass with little to
spare.

- Four mutants survive the patched bench in r8 and r9, two of 30 and two of
  20 in control logic, against six in r5. A pole-state entry's gate enable stuck
  at 1 changes only power, and a clock gate's test enable stuck at 0 only
  scan shift, which the scan shift check catches. The streamer's `cfg_bad`
  stuck at 0 shows at no port, since the playback memory region has no
  unmapped address, and pole 27's reclose within a word's flight cannot be
  reached, as at release 1.0 (bench record e1).
- The scope equivalence run of release 1.1's RTL against the patched
  netlist lists the fill path and stops there. The ECO's own comparison
  lists the nine new registers and their one reader too (ECO e1).
- Functional hold is +0.067 ns at a playback SRAM's data input (1.1:
  +0.076 ns at another bit of the same input).
- ECO 1's incremental route redrew 19 of the 6,657 clock nets: the leaves
  that took new flops, and also the wire from the `clk` pin to the tree's
  first buffer, which now detours through Metal2 and Metal3. The mean
  arrival of `clk` rose by 18 ps at the slow corner (1.975 to 1.992 ns),
  and the worst clock-pin slew at typical from 55 to 95 ps, at a new
  prefetch flop (limit 150 ps). Sign-off's clock checks pass, and its
  frozen clock tree holds the tree's cells and connections, not its wires.
  ECO 2's stage lists every clock net whose wire changes. Its route redrew
  one `ring_clk` leaf beside the new cells and no `clk` wire (ECO e2), but
  the stage does not hold the clock wires, so a larger change could redraw
  more (sign-off r8).
- The bench builds no case of a register read that waits in the core behind
  an access cut off by a ring reset, the third case in which release 1.2
  gave `DONE` with the previous read's bytes. ECO 2's hold does not depend
  on what the core waited for, and the ring run sweeps the frame port's side
  (review row F6).
- The proof of ECO 2's routed netlist against the patched RTL
  (`make eco2-equivalence`) ended undecided at its 1,200 s budget in r9 and
  passed in 143 to 297 s in four other runs. The first proof of run e2,
  with release 1.1's synthesis hints, ended the same way (ECO e2, sign-off
  r9), and ECO 1's routed netlist took 898 s of its 1,200 s in the `make ci`
  beside r9. The equivalence script now runs an undecided proof once more
  and passes only on an equivalent verdict, so two undecided runs in a row
  still fail CI.
- `CONFIG` reads revision 1 on releases 1.2 and 1.3, so software can't tell
  them apart by a register. ECO 2 adds no register.
- A clean `make ci` took 38 minutes beside sign-off r9, over the 30 minutes
  that CI aims at (19 minutes before ECO 2). ECO 2 adds its synthesis, its
  stage, two equivalence proofs (131 and 297 s in run e2) and its bench.
- The scan-enable tree holds 3,634 buffers, where the 1.1 target was at most
  half of release 1.0's 3,682 (1,841). Within the kit's limit of 8 loads a
  buffer any tree needs at least 2,719 (the plan derives this), so the
  target can't be met. Repair adds about 900 more on the long upper wires.
  It is a listed miss of release 1.1, and ECO 1 holds the tree.
- The shift-mode timing rests on the tester driving `clk` and `ring_clk` from
  one 25 MHz clock in phase, pulsing one clock at a time in capture and
  holding both resets inactive, as the plan states.
- The timing models are checked on the side that the chip times with each:
  setup and maximum clock-to-output from the slow model, hold and minimum
  clock-to-output from the fast one. The other sides, loads under 7 fF, the
  clock-tree latency arcs and the reset ports are not compared (hand-off
  h2b and h4).
- The release equivalence holds `scan_mode` low. In test mode a reset that
  ends can let a gated register load once, which the tester's held resets
  rule out (record q1).

## Release 1.3 (ECO 2)

Release 1.3 is commit de80c11. Its flow rebuilds release 1.1's layout, ECO
1 on it and ECO 2 on that, the layouts of sign-off r9, and its release run
of `homer_ame_eco2` ended in `SIGNOFF PASS` at the release bars, with
nothing open and each of the five planted faults caught
(`runs/release-1.3.rst`). At the same commit, on the same layouts,
`homer_ame_eco1` passed the release bars again on release 1.2's layout.

ECO 2 mends the configuration ring slave. In release 1.2 the slave took an
access's outcome and read data at whatever edge the acknowledge arrived,
which could fall in the middle of a frame addressed to it. A status frame
could then show `DONE` with the previous read's bytes in B4 to B7, a read or
write frame could show `BUSY` with `DONE`, and a frame's read bytes could
mix two reads. The frame port now takes the outcome and the read data only
at edges that put none of B4 to B7 of such a frame on `ring_dout`, so each
frame shows one state of the slave, and an access may end up to 4 ring
cycles later. The interface specification gives the rule (Configuration
ring), the plan (ECO 2) where the change sits and how it is made,
`doc/integration.rst` what it means for the chip's software, and
`doc/design_review.rst` its review rows F1 to F6. The bench's new cases in
the ring and reset_core runs fail 12 and 8 times on release 1.2's RTL and
pass on the patched one (ECO e2).

Release 1.2's RTL, bench, constraints and scripts stay as they are, ECO 1's
patches and stage included. `make eco2-source` applies ECO 1's patches and
then those in `eco/eco2/` to a copy, and `make eco2` checks that the start
is release 1.2's routed DEF, copies the changed cones into it, removes the
dead cells, places the new cells with every other cell locked and routes
the changed nets (ECO e2, about two minutes). The patch compares clock gate
enables as well as registers, since the read data's gate changes. The
sign-off configuration `homer_ame_eco2` has the release's limits, a
`[frozen]` table that keeps ports, pins, pin order, outline, placement and
clock tree, and goals of no cell moved and at most 40 cells added, the
plan's estimate.

| ECO figure | ECO 1 (r8) | ECO 2 (r9) |
|---|---|---|
| Cells added, fill aside | 185 (goal at most 250) | 29 (goal at most 40) |
| Start cells removed, resized, moved | 47, 0, 0 | 12, 0, 0 |
| Nets routed again, sign-off's count | 573 | 88 |
| Registers added, register and clock gate inputs changed | 9, 91 | 0, 5 |
| Clock nets redrawn by the router | 19, the `clk` root among them | 1, a `ring_clk` leaf |
| Masks changed | Activ, GatPoly, Cont, pSD, NWell, Metal1 to Metal5, Via1 to Via4 | the same (`make eco2-masks`) |

As with ECO 1, the base has no spare cells, so the new gates need new base
layers. TopVia1 and TopMetal1 do not change.

| Figure | Release 1.2 (r8) | Release 1.3 (r9) |
|---|---|---|
| Setup, slow corner, func and shift | +0.188, +0.250 ns | +0.188, +0.249 ns (both the recovery of `rst_n`'s paths in shift) |
| Hold, fast corner, func and shift | +0.067, +0.067 ns | +0.067, +0.067 ns |
| Mean clock arrival of `clk`, slow, typical, fast | 1.992, 1.303, 0.901 ns | 1.992, 1.303, 0.901 ns |
| Worst clock-pin slew, typical corner | 95 ps | 95 ps |
| Power, typical corner, workload | 32.08 mW | 32.08 mW |
| Static IR drop, VDD and VSS | 0.063%, 0.057% | 0.063%, 0.057% |
| DRC, extra rules included | 0 markers | 0 markers |
| LVS | clean | clean |
| Mutants caught, all and control | 93.3%, 90.0% | 93.3%, 90.0% |
| Coverage, lines and branches | 98.6%, 97.3% | 98.6%, 97.4% |
| Ring access, ring cycles plus the core's wait | 3 to about 6 | 3 to about 10 |

Release 1.3 and its hand-off views are rebuilt from a checkout of commit
de80c11 by

    make gds eco eco2 eco2-gds   # release 1.1's layout, ECO 1, then ECO 2 in build/homer_ame_eco2
    make eco2-handoff            # the views of the ECO 2 layout, in build/handoff_eco2
    make eco2-handoff-checks ECO2_SIGNOFF_SLACKS="0.188 0.249 0.067 0.067"

Hand-off h5 built them from the same layout, and every hand-off check
passed (`runs/handoff-h5.rst`). The views are the files that the release
1.0 section lists. The abstract, pin order and slice script describe the
same block as 1.1's, since neither ECO moves a pin or a start cell.

## Release 1.2 (ECO 1)

Release 1.2 is commit aa79fd9. Its flow rebuilds release 1.1's layout
and then ECO 1 on it, the layouts of sign-off r8, and its release run of
`homer_ame_eco1` ended in `SIGNOFF PASS` at the release bars, with nothing
open and each of the six planted faults caught (`runs/release-1.2.rst`).
The first release run failed on a planted reset fault that changed nothing
the chip sees. It showed that the reset check read no sticky status bit,
and the check now reads `STATUS` too. Release 1.1's layout still passes
under `homer_ame` (r8).

ECO 1 changes the released 1.1 layout for the chip's amplifier interface,
whose converters take the quiet NaN as a fault. An empty playback sample is
sent as zeros, `STATUS` bit 8 (`PB_EMPTY`, sticky, write 1 to clear) is set
by each empty sample taken at the port, and `CONFIG` bits 15:8 read the
revision, 1. The interface specification gives the change by revision, the
plan (ECO 1) where it sits and how it is made, and `doc/integration.rst`
what it means for the chip's software. Its review rows are E1 to E5 in
`doc/design_review.rst`.

Release 1.1's RTL, bench, constraints and scripts stay as they are. The
patches in `eco/` make a patched copy (`make eco-source`), which the frozen
synthesis script synthesizes. `make eco` checks that the start is release
1.1's routed DEF, copies the changed registers' cones into it, removes the
dead cells, places the new cells with every other cell locked, puts the new
flops on clock-tree leaves and into the scan chains, and routes the changed
nets (ECO e1, about two minutes). The sign-off configuration
`homer_ame_eco1` has the release's limits, a `[frozen]` table that keeps
ports, pins, pin order, outline, placement and clock tree, and goals of no
cell moved and at most 250 cells added, the plan's estimate.

| ECO figure | ECO 1 (r8) |
|---|---|
| Cells added, fill aside | 185 (goal at most 250) |
| Start cells removed, resized, moved | 47, 0, 0 |
| Nets routed again | 573 |
| Registers added, register inputs changed | 9, 91 |
| Masks changed | Activ, GatPoly, Cont, pSD, NWell, Metal1 to Metal5, Via1 to Via4 |

The 1.1 base has no spare cells, so the new gates need new base layers. A
metal-only ECO would need spare gates and flops of the patch's kinds placed
and tied off near the streamer and the register block in the base, which
Metal1 to Metal5 then rewire. TopVia1 and TopMetal1 do not change.

| Figure | Release 1.1 (r5) | Release 1.2 (r8) |
|---|---|---|
| Setup, slow corner, func and shift | +0.188, +0.268 ns | +0.188, +0.250 ns (both the recovery of `rst_n`'s paths in shift) |
| Hold, fast corner, func and shift | +0.076, +0.076 ns | +0.067, +0.067 ns |
| Worst hold path | playback 0 `A_DIN[29]` +0.076 ns, `A_DIN[38]` +0.094 ns | `A_DIN[38]` +0.067 ns, `A_DIN[29]` +0.139 ns |
| Mean clock arrival of `clk`, slow, typical, fast | 1.975, 1.287, 0.887 ns | 1.992, 1.303, 0.901 ns |
| Worst clock-pin slew, typical corner | 55 ps | 95 ps (limit 150) |
| Power, typical corner, workload | 32.03 mW | 32.08 mW |
| Static IR drop, VDD and VSS | 0.063%, 0.057% | 0.063%, 0.057% |
| DRC, extra rules included | 0 markers | 0 markers |
| LVS | clean | clean |
| Mutants caught, all and control | 90%, 85% | 93.3%, 90.0% |

The hold paths at the playback SRAM's data inputs move by tens of
picoseconds both ways, since the router redrew nets next to the changed
ones. Both stay positive, and the flow's margins are unchanged.

`make signoff` rebuilds both layouts from a clean checkout in about ten
minutes and signs off both, one after the other. It took 245 minutes
in r8. The kit's first extra DRC deck is most of each run, and its time
varies more than twofold between like runs (82 minutes in r5, over 180 on
a busier host, DRC run time d1), so the configurations have patience 3 and
a whole `make signoff` can take from about four to seven hours.

Release 1.2 and its hand-off views are rebuilt from a checkout of commit
aa79fd9 by

    make gds eco eco-gds     # release 1.1's layout, then ECO 1 in build/homer_ame_eco1
    make eco-handoff         # the views of the ECO layout, in build/handoff_eco1
    make eco-handoff-checks ECO_SIGNOFF_SLACKS="0.188 0.250 0.067 0.067"

Hand-off h4 built them from the same layout, and every hand-off check
passed (`runs/handoff-h4.rst`). The views are the files that the release
1.0 section lists. The abstract, pin order and slice script are those of
1.1, since ECO 1 keeps pins, outline and placement.

## Release 1.1

Release 1.1 is commit 0ced844, whose flow builds the layout of sign-off
r5, and its release run passed at the release bars (`runs/release-1.1.rst`).
It changes three things, each with a row in `doc/design_review.rst`:

- The control units' held register groups sit behind 275 clock gates, each
  opened by its group's own load condition (plan, clock gating and scan).
  `make equivalence-release` proves the 1.1 netlist equal to release 1.0's
  RTL in functional mode (record q1).
- The scan-enable tree is built from the placed pins, 8 loads to a buffer,
  with the clock gates' test enables one level up and a trunk buffer at the
  west pin (plan, scan enable distribution). The cause of 1.0's chain is in
  measurement m1.
- The hand-off timing models carry sign-off's derates, and each mode's
  constraints stand alone (hand-off h2b on the release 1.0 layout). Hand-off
  h3 built the views of the 1.1 layout, and every hand-off check passed on
  them, again from r5's clean checkout.

The 1.1 figures are sign-off r5's. Those of the scan-enable tree come from
`make report-scan-enable` on r5's layout with r5's extracted parasitics and
the shift constraints (derates included). Power by unit comes from `make
report-power` on r5's power report, with each clock buffer's power shared
among the units of the registers below it.

| Figure | Target of 1.1 | Release 1.0 (r4, m1) | Release 1.1 (r5) |
|---|---|---|---|
| Power, typical corner, workload | at most 60 mW | 94.14 mW | 32.03 mW |
| Registers, clock gates and clock tree | | 63.79, 0.03 and 26.24 mW | 16.08, 0.66 and 11.19 mW |
| Clock tree buffers and inverters | | 3,564 | 6,368 |
| Registers by unit: recorder, pole-state, streamer, sequencer, ring | | 22.40, 13.11, 12.66, 7.91, 2.13 mW | 4.53, 0.30, 3.55, 1.67, 0.50 mW |
| Registers of the lane and the top | | 4.06, 1.52 mW | 4.06, 1.46 mW |
| Clock tree by unit: recorder, pole-state, streamer, sequencer, ring | | 8.20, 5.62, 6.11, 2.90, 1.16 mW | 3.05, 0.74, 2.99, 1.22, 0.45 mW |
| Clock tree of the lane and the top | | 1.82, 0.44 mW | 2.05, 0.67 mW |
| Scan-enable tree, buffers and depth | at most 1,841 buffers | 3,682, 72 deep | 3,634, 18 deep (missed: at least 2,719 at 8 loads) |
| Its insertion delay, slow corner | at most 5 ns | 19.0 ns | 2.28 ns |
| Shift setup at its ends, slow corner | at least +15 ns | +0.198 ns | +16.50 ns |
| Shift hold at its ends, fast corner | at least +0.08 ns | +0.077 ns | +0.454 ns |
| Standard cells, fill aside | at most 1.0's | 135,080, 2,255,112 um2 | 125,933, 2,231,649 um2 |
| Setup, slow corner, func and shift | positive | +0.205, +0.198 ns | +0.188, +0.268 ns (recovery; setup +4.69) |
| Hold, fast corner, func and shift | positive | +0.083, +0.077 ns | +0.076, +0.076 ns |
| Static IR drop, VDD and VSS | 3% per rail | 0.07%, 0.045% | 0.063%, 0.057% |
| Mean clock arrival of `clk`, slow, typical, fast | | 1.712, 1.094, 0.741 ns | 1.975, 1.287, 0.887 ns |

The flow's setup and hold margins are those of 1.0. Synthesis alone aims
0.3 ns past the setup uncertainty, after one synthesis left the lane's
square-root stage short (closure c1). The gates sit high in the clock tree,
so `clk` reaches the registers later and the tree holds more buffers, one
subtree below each gate, while it draws less than half of 1.0's power.

The buffer count of the scan-enable tree is the one target missed. Closure
c1 built four trees on the way (3,099, 3,346, 3,085 and 3,605 buffers at the
clock-tree stage), each with a well-founded change to the tree or to repair,
and the bound of 2,719 shows that no tree within the fanout limit reaches
1,841.

Release 1.1 and its hand-off views are rebuilt from a checkout of commit
0ced844 by the commands that the release 1.0 section gives, followed by
`make check-handoff-constraints`. The views are the same files, now with
derated timing models and constraints that stand alone.

## Release 1.0

Release 1.0 is the layout that commit dbf6586 builds, signed off by r4. Its
release run, `signoff run signoff/homer_ame.toml --release` in a clean clone
of commit ab0e55d on that layout, ended in `SIGNOFF PASS` with 31 checks
passed, nothing open and each own check failing on its planted fault
(`runs/release-1.0.rst`). Release 1.0 is commit ab0e55d.

Release 1.0 and its hand-off views are rebuilt from a checkout of commit
ab0e55d (`git checkout ab0e55d`) by

    make gds                      # the flow, synthesis to GDS, in build/homer_ame
    make handoff                  # the views, in build/handoff
    make check-handoff-timing     # each timing model against flat timing at its corner
    make check-handoff-abstract   # the abstract against the pin order

| View | Files in `build/handoff` |
|---|---|
| Layout and routed netlist | `homer_ame.gds`, `homer_ame.v` |
| Abstract, supplies on TopMetal1, nothing on TopMetal2 | `homer_ame.lef` |
| Constraints of both modes, and those the models were written with | `homer_ame_func.sdc`, `homer_ame_shift.sdc`, `homer_ame_model.sdc` |
| Parasitics, nominal and scaled to the slow and fast corners | `homer_ame_nominal.spef`, `homer_ame_slow.spef`, `homer_ame_fast.spef` |
| Functional timing models, slow and fast | `homer_ame_slow.lib`, `homer_ame_fast.lib` |
| Pin order and slice placement script | `homer_ame_pins.csv`, `homer_ame_slices.tcl` |

Hand-off h2 built them from the release layout, and both checks passed
(`runs/handoff-h2.rst`). The scripts after 1.0 write derated models and
standalone constraints in their place (hand-off h2b, on the same layout). `doc/integration.rst` gives the chip team the
outline, pins, clocks, resets, supply, scan and SRAMs.

These items were left unchecked, each for its reason.

- The metal density rules were not run. The block carries no metal fill,
  and the chip owns fill and density over its area.
- The SRAMs' interiors are black boxes to DRC and LVS, and their timing and
  power come from the kit's own models, so those figures are estimates.
- The timing models have no shift mode and no on-chip variation, and the
  asynchronous resets are not compared against flat timing, since their
  bound counts without clock latency.
- Power is taken at the typical corner, with activity from a simulation
  without cell delays, so glitches are left out.
- The release run leaves out the kit's extra DRC rules, as every release of
  a block over 10,000 cells does. Sign-off r4 ran them on the same GDS with
  no marker.
- The routed flow check and the equivalence proof have no `[[fault]]` entry.
  The first reads reports that a planted fault does not rewrite, and the
  second keeps its own fault switch (`EQUIVALENCE_CORRUPT=1`).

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
pytest. The hand-off constraints check also runs `strace`. Only `SIGNOFF PASS` is signed off.

## Use

    make ci          # the test command: model, unit checks, bench with coverage and mutants,
                     # the flow through detailed routing, and the checks on its results
    make gds         # synthesis to GDS in build/homer_ame
    make signoff     # clean rebuilds of release 1.1, ECO 1 and ECO 2, the three sign-off runs and every own check
    make eco         # ECO 1 on release 1.1's routed layout, in build/homer_ame_eco1
    make eco-checks  # the own checks on the ECO 1 layout
    make eco-handoff # the ECO 1 layout's hand-off views, in build/handoff_eco1
    make eco-masks   # the GDS layers that ECO 1 changes
    make eco2        # ECO 2 on release 1.2's routed layout, in build/homer_ame_eco2
    make eco2-checks # the own checks on the ECO 2 layout
    make eco2-handoff # the ECO 2 layout's hand-off views, in build/handoff_eco2
    make eco2-masks  # the GDS layers that ECO 2 changes
    make handoff     # GDS, abstract LEF, netlist, SDC, and SPEF and a timing model at each corner, in build/handoff
    make picture     # doc/layout_placed.png and doc/layout_routed.png
    make report-power POWER_SIGNOFF=build/signoff/NAME   # power by unit from a sign-off run
    make report-scan-enable                               # the scan-enable tree of the clock-tree database
    make report-scan-enable SCAN_ENABLE_DEF=build/homer_ame/final.def SCAN_ENABLE_SIGNOFF=build/signoff/NAME
                                                          # the same on the routed layout with a sign-off run's parasitics
    make report-clock-tree CLOCK_TREE_SPEF=build/signoff/NAME/parasitics/slow_1p08V_125C.spef
                                                          # the clock trees of the routed layout, arrivals at slow

`.ci/run` installs pytest and runs `make ci`. A clean `make ci` took 38
minutes beside a sign-off run with both ECOs (r9), and 19 minutes for
release 1.2 with ECO 1 alone. A whole `make signoff` of release 1.1 and ECO 1
took 245 minutes alone on the machine (r8), and ECO 2's sign-off run took
126 minutes more (r9), most of each in the kit's first extra DRC deck, whose
time varies more than twofold between runs. The flow alone, synthesis to GDS, takes four to
ten minutes at eight threads.
