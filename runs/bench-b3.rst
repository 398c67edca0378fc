Mutants on the clock-gated RTL
==============================

Run b3 is ``signoff run --only lock,design,bench,mutants,coverage`` on the
1.1 RTL (commit 42867de, all control-unit clock gates in). The testbench is
the locked one of release 1.0, unchanged, and every run passes. Sign-off
draws its mutants from the RTL, so the gates changed the draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (sign-off r4)
     - 1.1 RTL (b3)
     - Bar
   * - bench runs
     - 15 of 15
     - 15 of 15
     -
   * - lines, branches
     - 98.6%, 97.2%
     - 98.6%, 97.1%
     - 90%
   * - mutants, all modules
     - 28 of 30
     - 27 of 30 (90%)
     - 85%
   * - mutants, control logic
     - 19 of 20
     - 15 of 20 (75%)
     - 70%

Both bars hold, but eight mutants survive. The bench is locked, so none of
them can get a new test in it, and we list each with the check or test that
would catch it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why the bench misses it
   * - 3
     - pole 33's ``close_hit`` inverted in its entry's gate enable
     - At a reclose of pole 33 the entry keeps its old ``G`` and flags. The
       lane takes +inf for a closed pole from the free-running contact flag,
       so only a ring read of ``G`` or ``FLAGS`` of a reclosed pole shows it,
       and the bench reads them only after reset and after ring writes.
   * - 6, 90
     - an entry's gate enable stuck at 1 (poles 33 and 16)
     - The gated block keeps 1.0's priority chain and loads nothing when no
       request hits, so the entry behaves the same with its clock always on.
       Only power changes. The power report shows it as a gate enabled in
       every cycle.
   * - 26
     - a clock gate's test enable stuck at 0
     - Changes only scan shift, which the bench does not run. The scan shift
       check on the netlist catches a gate that stays shut while
       ``scan_en`` is high, since its flops then do not shift.
   * - 93
     - the reset term of breaker 10's open-delay gate stuck at 0
     - The register's reset value is 0, which the simulator's power-up value
       already is. A start from random register values, as sign-off's
       netlist simulation uses, would show it.
   * - 99
     - breaker 14's closing-timer condition stuck at 1
     - Shows only when a trip or close command reaches breaker 14 while it is
       opening, between strobes, with a delay of two steps or more.
   * - 103
     - the streamer's ``cfg_bad`` stuck at 0 for its memory region
     - No ring access reaches an unmapped address in the playback memory
       region.
   * - 105
     - pole 27's ``close_hit`` stuck at 0 in the epoch update
     - Unchanged from release 1.0 (its survivor 104). A reclose inside a
       word's flight of pole 27 alone would show it.

Survivors 6, 26 and 90 come from the gates themselves and change no value
that the ports show in functional mode. Survivors 3, 93 and 99 are new
weaknesses of the locked bench on the gated RTL, and 103 and 105 were there
at release 1.0.
