DRC run time d1
===============

A clean ``make signoff`` of commit 3ac3141 on another machine of the same
kind ended in ``SIGNOFF FAIL`` after 227 minutes. Every check passed with
r5's figures except ``drc``, whose first extra deck had not finished when
its time-out came at 180 minutes. In r5 the same deck took 82 minutes on the
same layout. Run d1 finds where that deck spends its time on the release 1.1
layout, why, and what time-out the sign-off configurations should give it.

Every measurement below ran KLayout 0.30.8 flat on one thread at nice 10,
on this machine beside other jobs (load average 2 to 22), on the GDS that
r5's ``drc`` check wrote and ran (r5's ``drc/checked.gds``, layout of commit
574d06b). The deck was run from copies in our build folder, whole or cut
down to one rule, and over the whole die or a window of it.

The deck and its time-out
-------------------------

On an IHP block over 10,000 cells sign-off runs the kit's maximal deck beside
its main deck. At more than two cores it splits the maximal deck into six
parts that run flat on one thread each, four at a time on a large die. The
first part, ``extra0``, holds the 179 front-end rules (wells, Activ, gate
oxide, GatPoly, implants, salicide block, contacts, bipolar and resistor
devices, pads, seal ring, MIM and LBE). The next four hold the latch-up
rules and the last the metal, via and slot rules. In r5:

.. code-block:: text

   part     rules                        seconds
   extra0   179 front-end rules          4,904   (07:27:44 to 08:49:28)
   extra4   LU.c, LU.c1                  2,046
   extra3   LU.d1                        1,313
   extra2   LU.d                         1,265
   extra5   metal, via and slot rules      806
   back     main deck, back end            625
   front    main deck, front end           542
   extra1   LU.a                           514
   wells    main deck, wells               298

``drc`` took 5,454 s, which is about nine minutes to write and hold the GDS
to the database and then ``extra0``. Each KLayout run gets a time-out of 180
minutes on an IHP die over 1 mm\ :sup:`2` (90 minutes below), and
``patience`` multiplies every tool's time-out. Our configuration set no
patience, so the failed run had 180 minutes for ``extra0``. The failure's
line ends with "patience = 3 triples every time-out", which is the command's
advice and not the setting of that run.

Where the time goes
-------------------

We timed each statement of ``extra0``. On the whole die, everything but the
rule Act.c took 1,965 s. Its slowest statements were pSD.i (240 s), pSD.d
(166 s), NW.c (154 s), Gat.c (123 s) and the contact layers' derivations
(96 s and less). Act.c alone had not finished on the lower half of the rows
after 2,480 s, when we stopped it at our 40-minute limit, so it was run on
four bands of rows across the die's full width. Each band's Activ was merged
as on the whole die:

.. code-block:: text

   rows (y, um)        Act.c
   0 to 266.49           770 s   bottom SRAMs cut these rows short
   266.49 to 531.09    1,702 s
   531.09 to 795.69    2,157 s
   795.69 to 1058.4      887 s   top SRAMs cut these rows short
   sum                 5,516 s

So Act.c takes about 5,516 s of the deck's 7,481 s on this host, or three
quarters of it. The bands ran at load averages of 10 to 22, and the two
middle ones, whose rows are alike, differ by 27%.

Act.c is "Min. Activ drain/source extension = 0.23", written as GatPoly
enclosed by Activ outside the SRAM marker, 0.23 um, projection metric. The
deck first takes the SRAM marker out of Activ, and that boolean merges
Activ. Every cell in the kit, fill included, draws a tap strip of Activ under
each supply rail, and in a row they abut. So the merge leaves one Activ
polygon for each rail of a row, as long as the row, with a tooth for each
cell whose diffusion meets its tap. On the die 1,200,239 Activ shapes become
435,407 polygons, and a row without an SRAM runs the full 4.2 mm. The check
then compares each gate with the whole polygon beside it, and its time grows
with the square of the row length:

.. list-table::
   :header-rows: 1

   * - Window of the die (full height unless said)
     - Act.c
   * - 526 um wide
     - 64 s
   * - 1,051 um wide
     - 269 s
   * - 2,102 um wide
     - 1,102 s
   * - 1,051 um wide, without the fill cells
     - 24 s
   * - 1,051 um wide, fill cells without their GatPoly
     - 256 s
   * - 1,051 um wide, fill cells without their Activ strip between the rails
     - 174 s
   * - 1,051 um wide, the check without the deck's minimum-coherence setting
     - 17 s
   * - 4,206 um wide, rows 264.6 to 529.2 um, Activ left unmerged
     - 14 s

The fill cells are 146,156 of the GDS's 272,089 instances and about a third
of the row length. Their tap strips close every gap between logic cells, so
without them the longest Activ polygon in the 1,051 um window is 395 um
long instead of the window's width. When a window holds no SRAM marker the
deck passes Activ on unmerged, and Act.c takes 14 s for a quarter of the rows
at full width (the table's last row). On the whole die the SRAMs along both
long edges put the marker into every run.

The layout makes the deck slow: its 4.2 mm rows, filled from end to end,
and the SRAM marker that makes the deck merge them. Neither varies between
r4, t1 and r5, so the spread between those runs comes from the host. Act.c
on the 1,051 um window, run three times at load averages of 3 to 11, took
269, 274 and 277 s. The whole deck, timed in pieces at load averages of 2 to 22, took
about 7,481 s where r5 took 4,904 s.

Spread over runs
----------------

The deck's logs of r4 and t1 were not kept, so only their ``drc`` times are
known. Each passed, so their ``extra0`` ended within 180 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Host
     - ``drc``
     - ``extra0``
   * - r5
     - release 1.1 (574d06b)
     - its own sign-off at eight threads, other load not recorded
     - 5,454 s
     - 4,904 s
   * - t1
     - intermediate 1.1 (0f3a195)
     - not recorded
     - 6,461 s
     - under 10,800 s
   * - r4
     - release 1.0 (dbf6586)
     - beside two release runs of three cores and about 11.5 GB each, both
       ended by the out-of-memory killer
     - 12,303 s
     - under 10,800 s
   * - 3ac3141 elsewhere
     - release 1.1, rebuilt
     - another machine of the same kind, load not recorded
     - failed
     - over 10,800 s (time-out)
   * - d1
     - release 1.1 (r5's GDS)
     - this machine, load average 2 to 22, one thread
     - not run as a whole
     - about 7,481 s (1,965 s and Act.c's four bands)

The same deck on like layouts took from 4,904 s to over 10,800 s, at least
2.2 times r5's time, and r4's ``drc`` took 2.26 times r5's. The default
time-out lies at 2.2 times r5's deck time, inside that spread, so the host's
load alone decides the verdict.

What would change it
--------------------

Act.c's time goes with the sum over rows of the row length squared. Rows cut
into four pieces by a gap free of Activ across the core would take it to
about a quarter (the 1,051 um windows, four of which cover the width, take
269 s each against 1,102 s for two such widths in one piece). That is a
floorplan change to the released layout: the gaps must keep the wells,
implants and Metal1 rails legal, and need their own DRC and LVS runs, so we
did not make it. Fewer fill cells would need a smaller core, and the outline
is fixed by the specification. The kit has no fill cell without the tap
strips.

On the tool's side, sign-off already runs the main deck's short distance
checks in 200 um tiles because they slow down with the length of the rails,
but runs the extra deck flat and whole. Act.c run the same way, or without
the deck's minimum-coherence setting (17 s for 269 s on a 1,051 um window),
would remove most of the time. Both are in the command and the kit, which we
do not edit.

Patience
--------

``signoff/homer_ame.toml`` now sets ``patience = 3``. The ECO 1
configuration takes the same value, since its layout keeps the release
layout's rows, fill and SRAMs. Each KLayout run then has 540 minutes, three
times the 180 minutes that the slowest run exceeded:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Patience
     - Time-out of a deck
     - Against r5's deck (82 min)
     - Against the slowest run (over 180 min)
   * - before d1
     - none (1)
     - 180 min
     - 2.2 times
     - exceeded
   * - after d1
     - 3
     - 540 min
     - 6.6 times
     - 3 times its bound

Patience is a time-out only, and every limit stays as it is. It multiplies
every tool's time-out, so a tool that hangs will take up to three times as
long to fail.

What was not measured
---------------------

We did not run ``extra0`` or Act.c whole on the whole die in one piece, nor
a whole ``make signoff`` with the new patience. The failed run's logs and
host load, and the deck logs of r4 and t1, were not available, so their
``extra0`` times are bounds only. We did not measure the host's share
directly (a second job beside the deck on purpose), nor the other extra
parts, the main deck or LVS per rule. The row gaps above are an estimate from
windows, not a layout that was built and checked.
