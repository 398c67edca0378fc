HOMER-AME design review
=======================

The plan was reviewed before design work by readings that had only the
requirements and the plan, and a second reading of the plan added five more
cases. Each row gives the failing case as it was shown, its severity, the fix
now in the specification, and the test or run that covers it. The bench runs
are named as the testbench names them.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A stage group gated by the valid of the stage before it gets no more
       edges after a step's last word, so the last words wait for the next
       step, or a valid inside its own group repeats the last word.
     - Valid bits and write enables run on the free clock. A group's enable
       is the OR of the valids entering its stages.
     - Bench run step_edges (last word of a step, one-word step), on RTL and
       both netlists.
   * - R2
     - high
     - After an extinction g decays to zero, so r = inf, i = 0 and
       u = 0 * inf is NaN on playback, and "i is zero" logged a current zero
       every step, wrapping the arc ring within a few steps.
     - g is floored at ``G_MIN`` and held at +inf while closed. A current
       zero is a sign change between nonzero currents.
     - Bench run extinct (several hundred steps extinguished, V = 0 from
       reset).
   * - R3
     - high
     - Cassie's equation is linear in g squared. The plan's linear form gave
       1.368 G against the exact 1.186 G for g = 2G at a = 0.368, and the
       model repeated the error.
     - The Cassie branch uses the exact form with a square root, bit-exact
       in the model.
     - Model test against the closed-form solutions in double precision,
       which also fails the old form. Bench cases in both regimes.
   * - R4
     - medium
     - A reclose set g = +inf, which logged a reignition, and the next
       separation logged another.
     - Reignition is detected only while the contacts are open. Close and
       separation clear the extinction flag.
     - Bench run breaker (trip, extinction, reclose, trip, history checked
       entry by entry).
   * - R5
     - medium
     - The ring side learned of a core reset only through a synchronizer, so
       a ring write ending just after ``rst_n`` fell was performed after the
       release.
     - The ring side's copy of the core reset asserts with ``rst_n`` and
       releases through ``ring_clk`` flops. Waiting requests end as
       ``REFUSED``. The core ignores requests while in reset, and the
       minimum reset outlasts the copy's delay.
     - Bench runs reset_core and reset_both (reset in each ring phase of a
       transfer, access in the first cycle after the reset).
   * - R6
     - medium
     - At three lanes two lanes wrote one single-port playback macro in one
       cycle, and six parameter macros need 4,947 um of north edge. At one
       lane the step takes 74 cycles against 59.
     - Each lane feeds a sample queue and a merge writes one sample a cycle.
       The floorplan is drawn for two lanes. The step limit follows
       48 / ``LANES`` + 35.
     - Bench run playback (48 poles at full rate). First synthesis record of
       the ``LANES`` choice.
   * - R7
     - high
     - About 8,600 scan flops a lane leave almost no area for logic inside
       the requirements' 1.9 mm2.
     - The outline is set from the measured area at RTL freeze. Lane logic
       may use free sites inside a slice.
     - First synthesis record (cells, flops and area by unit). First
       placement (utilization, slice check).
   * - R8
     - medium
     - An 80 um pin gap holds about 93 flop sites, and gap 1 needs about 113
       port, strobe and reset registers.
     - Gaps are about 130 um, and port registers fill the gap and the rows
       south of it.
     - Floorplan check in CI (pin sides, keep-outs). Port-register skew
       report at sign-off.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A contact change while a word of that pole is in flight is undone by
       the word's write-back. A close at cycle 20 is overwritten with
       g = 1e-30 at the write-back, or a separation is overwritten with
       +inf, so the arc never extinguishes.
     - A 2-bit epoch per pole is bumped by every contact change and ring
       write of the pole. A write-back whose epoch differs, or that meets a
       change at its own edge, is cancelled with its flags and events.
     - Bench run inflight (close, separation and ring write in each cycle of
       the window and one cycle either side).
   * - S2
     - high
     - Playback samples carry no pole index and the merge order depended on
       arbitration, and one lost sample shifted every later one.
     - Samples are stored by pole index and streamed once per selected pole
       per step in ascending order. Steps are dropped whole and the
       selection changes at the handover.
     - Bench run playback (order, drops, selection change).
   * - S3
     - medium
     - A pin register on ``amp_pb_ready`` made the block accept a sample
       twice or lose one.
     - ``amp_pb_ready`` is the one input without a pin register and drives
       the playback output registers' next state directly.
     - Bench run playback (one-cycle ready pulses, long stalls). Port
       budget at sign-off.
   * - S4
     - medium
     - The ring side's copy of the core reset changed inside the setup
       window of the ring flops that use it, which could leave the slave
       idle with its request high.
     - Two further ``ring_clk`` flops that ``rst_n`` does not clear, and only
       their output reaches the ring state machine.
     - Clock-domain crossing check at sign-off. Bench run reset_both (reset
       in each ring phase).
   * - S5
     - medium
     - An asynchronous core reset changes SRAM address and enables inside
       their setup and hold window, so the event list can be damaged by a
       core reset.
     - The core reset synchronizer samples ``rst_n`` for both the assertion
       and the release. The internal reset is then timed by recovery and
       removal checks to every flop.
     - Static timing at sign-off (recovery and removal). Bench run
       reset_core (event list intact after a reset in mid-walk).

Layout review
-------------

The frozen layout of sign-off runs r1 and r2 was reviewed against the
requirements and the plan. Each row gives the finding, the fix at its cause
and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Finding
     - Fix
     - Covered by
   * - L1
     - low
     - The plan gave the block as about 105,000 cells and nine 256x64 SRAMs
       (0.84 mm2), with a lane busy 24 of 310 cycles. Those are the two-lane
       figures. The interface spoke of both lanes' arc queues. The block is
       built at ``LANES`` = 1 with seven SRAMs (0.65 mm2) and a lane busy 48
       of 310 cycles.
     - The plan, the interface and the README describe the one-lane design
       as built. Two-lane figures stay only where they show how ``LANES``
       sets the size.
     - RTL freeze record and the first synthesis record.
   * - L2
     - medium
     - The slice check held each bit to its site by rows only. A bit moved
       5 row heights (18.90 um) along its row passed on the r2 layout.
     - The check holds each bit within two row heights (7.56 um) of its site
       in x and in y, and reports the worst of each with its instance. The
       plan states the rule.
     - ``make check-slices`` on the routed layout, and its fault ``column``
       failing (layout checks record, slice check).
   * - L3
     - medium
     - ``scan_en`` was under case analysis in both modes, so the path from
       the port through its buffer tree to about 18,700 scan enable pins was
       timed in no mode, and the port budget of ``scan_*`` never applied.
     - In shift mode ``scan_en`` is an input with the ``scan_*`` budget of
       50% of the shift period against ``clk``, so its tree and the turn from
       shift to capture are timed. The tester shifts both domains from one
       clock in phase, so the ring side's flops take it on a timed path
       between clocks of one phase (``related_clocks`` in the sign-off
       configuration). ``scan_mode`` stays constant.
     - Sign-off r3's shift mode, +0.198 ns setup and +0.077 ns hold at the
       tree's ends, with the budget against each clock. With the budget
       against ``clk`` alone, a ``--only`` run on the r3 layout passed
       ``constrained``, ``crossings`` and ``slack`` at the same slacks, which
       closed the tool row that r3 had left. Sign-off r4 passed every check
       with it, at the same slacks. The tree is a chain 73 deep that uses
       19.9 of its 20 ns.
   * - L4
     - medium
     - Sign-off read +0.030 ns of hold at the fast corner where the flow had
       repaired to +0.082 ns. Sign-off's fast corner uses the nominal
       extraction with 12% less capacitance, which the flow's repair never
       saw (31 ps on the worst path, a capacitive SRAM data input), and the
       repair's working parasitics read 21 ps kinder than a fresh
       extraction.
     - The flow reads its last slacks on sign-off's two corner sets, so the
       flow and sign-off agree, and the hold margin rises from 0.08 to 0.14
       ns to carry the 52 ps.
     - Routed flow report ``7_route_slack.rpt`` and check-route (+0.127 ns
       setup, +0.102 ns hold on the corner sets), and sign-off r3 (+0.205 ns
       setup, +0.077 ns hold, the five worst paths of each in its record), and
       sign-off r4 on the same layout, at the same slacks.
   * - L5
     - low
     - The core grid's Metal5 straps ran along the Metal1 rails and met none
       of them, so over the logic they only tied TopMetal1 straps together,
       at about 8% of Metal5's tracks.
     - Metal5 straps stand over the SRAMs only. The straps had carried 0.3
       mA of about 143 mA, and without them global-route overflow fell from
       1,750 to 1,421.
     - Grid study g1, and sign-off r4's grid and static drop checks (0.07%
       on VDD, 0.045% on VSS).
   * - L6
     - low
     - The freeze synthesis warned of three reads that could pass the end of
       an array at ``LANES`` = 1 (the lane merges of the playback streamer
       and the history recorder, and the five-entry prefetch queue).
     - Each such read selects its entry by compare, so no index passes the
       end of its array at any ``LANES``. Synthesis gives no such warning.
     - Synthesis log, the equivalence proof of the routed netlist, and the
       bench with coverage and mutants in sign-off r4 (98.6% of lines,
       97.2% of branches, mutants 28 of 30 and 19 of 20).

Release 1.1 review
------------------

Release 1.0 was reviewed as a hand-off, and its power and scan-enable tree
were measured (measurement m1). The architecture changes of release 1.1 are
the control units' clock gates and the designed scan-enable tree, and the
plan's sections on clock gating and on scan enable distribution give them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Finding
     - Fix
     - Covered by
   * - P1
     - medium
     - The control units' 9,530 registers were clocked in every cycle and
       took 58.2 mW of the block's 94.14 mW, with 24.0 mW more in their share
       of the clock tree, though almost none of them changes in a cycle.
     - 275 clock gates, one per register group, each opened by the group's
       own load condition, so every register holds what it held at release
       1.0. Gates in front of reset registers also open during reset, on the
       synchronizer's own output.
     - Measurement m1 (before). Bench run b3 on the gated RTL. Equivalence
       q1 (``make equivalence-release``), the 1.1 netlist against release
       1.0's RTL. Closure c1 and sign-off r5 (power 32.0 mW, crossings, every
       own check).
   * - P2
     - medium
     - The ``scan_en`` tree was a chain 72 deep with 3,682 buffers, using
       19.9 of its 20 ns in shift, with +0.077 ns of hold at its ends. The
       placer's repair had buffered the net while it was held at 0, with no
       timing at all.
     - The net is kept from the placer's repair, and a script builds a
       five-level tree of 8 loads per buffer from the placed pins. Repair
       gets a 3.5 ns budget for it.
     - Measurement m1 (cause). Closure c1, and sign-off r5 with ``make
       report-scan-enable`` on its extracted layout: 2.28 ns insertion,
       +16.50 ns shift setup, +0.454 ns hold at the fast corner.
   * - P3
     - medium
     - The first gated RTL opened its gates during reset from the internal
       reset, which the test mode bypasses to the reset pin, so the reset
       pin reached 4,104 clock-gate enables. Sign-off's crossing check
       failed the reset scheme.
     - The gates take the reset from the synchronizer's last flop, without
       the bypass.
     - Closure c1 and sign-off r5 (sign-off's crossing check, 10 of 10 on
       the 1.1 layout).
   * - H1
     - high
     - The hand-off timing models had no on-chip variation, so derated flat
       timing was tighter by up to 0.177 ns in setup, 0.118 ns in hold and
       0.208 ns in clock-to-output on the release layout.
     - Each corner's model carries the block's derates: setup and hold arcs
       at both corners, clock-to-output late at slow (the chip's setup) and
       early at fast (the chip's hold). ``make check-handoff-timing``
       compares each with derated flat timing.
     - Hand-off h2b, the check on the release layout's views before and
       after, and its two planted faults. Hand-off h3, the check passing on
       the 1.1 layout's views, again in sign-off r5's clean checkout.
   * - H2
     - high
     - The hand-off constraints sourced the sign-off command's procedures
       for the mean clock arrival, so the chip team's timer could not read
       them.
     - The timer writes each mode's constraints on the routed views, with
       the mean arrival resolved to a reference pin. ``make
       check-handoff-constraints`` loads them in sessions that hold only the
       hand-off views and the kit and compares the worst slacks with
       sign-off's.
     - Hand-off h2b, the check on the release layout's views (4 of 4
       within 5 ps of sign-off r4) and its three planted faults. Hand-off h3,
       4 of 4 within 5 ps of sign-off r5's slacks on the 1.1 layout.
   * - H3
     - medium
     - The shift mode's hand-off constraints were 6,139,432 bytes. The timer
       wrote each of the four crossing exceptions as a list of all 18,731
       registers of both clocks, 97% of the file, and every port and SRAM
       pin got lines of its own, in the timer's order with the reasons apart
       from their commands.
     - The hand-off constraints repeat the project's constraints command by
       command, in their order and under their comments, with each query
       and value resolved. The shift file is 7,594 bytes and the functional
       one 7,012.
     - Hand-off constraints k1: both files read back by the timer as the
       old ones, ``make check-handoff-constraints`` 8 of 8 with h3's slacks,
       and its three planted faults.
   * - C1
     - low
     - The 1.1 clock trees hold 6,368 buffers and inverters where 1.0 had
       3,564, and ``clk`` reaches the registers 0.263 ns later at slow. Each
       of the control units' 267 gates starts its own subtree, and a leaf
       takes one gate's registers, which are spread by data, so leaves hold
       2.6 registers against 6.2 at 1.0.
     - None in the ECO, which holds the tree. The plan (Clocks and resets)
       gives the count by level and by gate subtree and estimates what a
       later base layer could change, down to about 3,100 cells with a copy
       of the gate at each leaf cluster.
     - Clock-tree report t1 (``make report-clock-tree``) on the 1.0 and 1.1
       layouts, matching sign-off r4's and r5's mean arrivals.
   * - S1
     - low
     - The 1.1 scan-enable buffer target of 1,841 lies below the bound of
       2,719 that the kit's fanout limit of 8 gives for 19,011 pins.
     - None. The recorded miss of release 1.1 stands with its cause.
     - Sign-off r5 and closure c1.
   * - D1
     - medium
     - A clean ``make signoff`` of the 1.1 checkout on a like machine ended
       in SIGNOFF FAIL after 227 minutes: the first extra DRC deck, flat on
       one thread, was still running at its 180-minute time-out, where r5
       ran it in 82 minutes. DRC took 5,454, 6,461 and 12,303 s in r5, t1 and
       r4. Most of the deck's time is Act.c, which runs on Activ merged
       into one polygon per rail along the 4.2 mm filled rows, so it grows
       with the square of the row length.
     - Patience 3 in both sign-off configurations, 540 minutes a deck. The
       frozen layout stays as it is. Rows cut by Activ-free gaps would take
       Act.c to about a quarter, and are left for a later base layer.
     - DRC run time d1 (Act.c 269 s on a 1.05 mm window, 1,102 s on
       2.1 mm, 24 s without fill), and sign-off r8, where the deck took
       105 and 91 minutes on the 1.1 and ECO 1 layouts and both passed.

ECO 1 review
------------

ECO 1 zero-fills an empty playback sample, adds the sticky ``PB_EMPTY`` bit
in ``STATUS`` and reads the revision in ``CONFIG``. The change was reviewed
against the requirements and the interface specification alone, with cases
worked through the streamer, the register block and the ring. The fixes are
in the interface specification (Playback, Empty samples and ``PB_EMPTY``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Finding
     - Fix
     - Covered by
   * - E1
     - medium
     - "No word in its step" left open a pole whose only words had a bad
       index or came on the wrong lane, a pole whose sample was dropped at
       a full queue, and a ring write into a playback buffer, so a test
       had no single expected value.
     - A pole is empty when no merge write of the step stored a sample of
       it, whatever the cause. A ring write changes only the memory word and
       never makes a pole empty or stored.
     - Bench record e1, run ``playback_empty``.
   * - E2
     - medium
     - At a core reset the specification did not give the edge at which
       ``amp_pb_valid`` falls, so a sample offered in the reset's second
       edge could be taken at the port and never recorded, against the rule
       that a sample stays until taken.
     - ``amp_pb_valid`` is low from the second edge after ``rst_n`` falls,
       as in release 1.1. A sample taken at that edge records nothing, and
       a sample still offered is withdrawn.
     - Bench record e1 and the reset runs, unchanged from release 1.1.
   * - E3
     - medium
     - The specification said software tells an empty sample by
       ``PB_EMPTY``. A stored sample of V = +0 is also all zeros, and the bit
       records neither the pole nor the step, so software only learns that
       some sample since the last clear was empty.
     - The specification says so plainly. Finding the pole would need a
       further register, which ECO 1 does not add.
     - Bench record e1, run ``playback_empty`` (an all-zero stored sample
       leaves ``PB_EMPTY`` clear).
   * - E4
     - low
     - The general rule sets status bits one cycle after their event, while
       ``PB_EMPTY`` is set at the second edge after the take, and a clearing
       write's edge is not visible at the ports, so a set and a clear within
       the ring handshake had no stated outcome at the ports.
     - The register is set at edge t + 2, a clear applied at or before that
       edge leaves it set, and at the ports the order within the handshake
       is free.
     - Bench record e1 (a clear in the cycle of a set).
   * - E5
     - low
     - Bits above the listed fields of ``STATUS``, ``CONFIG`` and
       ``PB_SELECT_HIGH`` had no stated value, and software that reads all
       of ``CONFIG`` as the lane count reads 257 on revision 1.
     - Unlisted bits read 0 and ignore writes in both revisions. The lane
       count is ``CONFIG`` bits 1:0.
     - Bench record e1 (the ``CONFIG`` read).

The review also noted that a stored sample can itself be the quiet NaN where
the arithmetic gives one, for example u = i * r of a closed pole with
R = +0. That is the arithmetic's outcome and not an empty sample, and ECO 1
leaves it as release 1.1 gives it.

ECO 2 review
------------

ECO 2 makes the ring frame port take an access's outcome and read data only
outside B4 to B7 of a frame addressed to it. The change was worked through
the frame port byte by byte, for a completion landing at each byte of a
passing status, read or write frame, and for a core reset in the same
places. The fixes are in the interface specification (Configuration ring).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Finding
     - Fix
     - Covered by
   * - F1
     - high
     - A read that waits in the core and completes while the next status
       frame's B7 is in the slave gave ``DONE`` with three bytes of the
       previous read and one of the new word (AA BB CC 59 84). The host
       takes a wrong word and can't tell.
     - The outcome and the read data load only at an edge that samples none
       of B4 to B7 of a frame to this slave, so such a frame shows the
       access in progress and the next one shows ``DONE`` with its data.
     - Bench run ``ring``: parameter reads behind full-rate steps and
       contact history reads behind the recorder, with the completion swept
       over every byte of a status frame 1 idle byte behind.
   * - F2
     - medium
     - A read or write frame 1 to 3 idle bytes behind a read that completed
       while it passed showed ``PRESENT``, ``DONE`` and ``BUSY`` (0x86), and
       was not started.
     - The same hold. The frame shows ``BUSY`` without ``DONE``, or
       ``ACCEPTED``.
     - Bench run ``ring`` (read and write frames behind a read), and a check
       in every run that no status byte shows ``BUSY`` with ``DONE``.
   * - F3
     - medium
     - A status frame without ``DONE``, or a read frame refused as
       ``BUSY``, passing while a read completed, showed B4 to B7 made of the
       first bytes of one read and the last of the next.
     - The same hold.
     - Bench run ``ring``: B4 to B7 of every such frame are one read's word.
   * - F4
     - low
     - The hold delays the end of an access by up to 4 ring cycles, past the
       3 to about 6 ring cycles that the specification gave.
     - The specification gives 3 to about 10 ring cycles and the case that
       adds the 4.
     - Bench run ``ring`` (every access followed to its end).
   * - F5
     - low
     - A core reset seen while B4 to B7 pass would set ``REFUSED`` between
       B4 and B8, a second way for one frame's status to change mid-frame.
     - The refusal is held with the acknowledge and taken at the edge that
       samples B8. The specification says so.
     - Bench run ``reset_core``, a core reset swept over a status frame
       behind a waiting read.
   * - F6
     - low
     - A register read that waits in the core behind an access cut off by a
       ring reset ends the same way as a waiting memory read.
     - The same hold, which does not depend on what the core waited for.
     - Not built as a bench case. The ring run's sweep covers the frame
       port's side of it.

