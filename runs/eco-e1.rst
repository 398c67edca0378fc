ECO e1: ECO 1 on the release 1.1 layout
========================================

Run e1 is ``make eco`` on release 1.1's routed DEF, the database that the
frozen flow rebuilds. The start check passes only on a DEF with sign-off
r5's SHA-256 (1018a1ed70670bef…), and fails on a copy with one flop moved
by 0.48 um:

.. code-block:: text

   FAIL eco start: .../fault_start/final.def has SHA-256 cdc6d147bb10865b..., release 1.1's routed DEF has 1018a1ed70670bef...
   PASS eco start: build/homer_ame/final.def is release 1.1's routed DEF

The patched RTL synthesizes in 19 s with the frozen script. The stage then
takes about 140 s at eight threads: the patch, the edits, legalization of
the new cells, their slew and capacitance repair, routing of the changed
nets, antenna repair, fill and the repair on extracted wires, both repairs
held to the ECO's own cells and nets.

Scope
-----

Two comparisons find what the patched RTL changes. The patch compares every
register of the patched synthesis with the start layout's netlist over
2,048 random draws, with ``scan_en`` low:

.. code-block:: text

   registers added 9, register inputs changed 91, gates 134

The 91 inputs are the data inputs of the prefetch entries' bits 22 to 30 and
54 to 62 in all five entries (the fill path, 90) and of ``response_data[8]``
(the ring read data). The 9 registers are the five entries' empty flags,
``amp_pb_empty``, ``pb_empty_pulse``, ``pb_empty_seen`` and
``status_bits[8]``. Nothing else differs.

The scope equivalence run (release 1.1's RTL against the patched
synthesis, ``build/eq/eco1_scope``) finds the same fill path and stops
there:

.. code-block:: text

   diagnosis: points that differ, with registers paired by name or behaviour (90): _13015_[22]:data, _13015_[23]:data ...
   diagnosis: suspect: u_playback_streamer.u_prefetch.storage[4][22]$_DFF_P_ ... may have to be the golden's u_playback_streamer.landed_sample[22]
   diagnosis: not decided (time ran out after the first difference): u_playback_streamer.u_playback_0.u_macro.A_WEN ...
   Verdict: NOT-EQUIVALENT (exit 1)

It pairs no register with the nine new ones, so it lists neither them nor
what reads them (``response_data[8]``), and it left three playback SRAM
control pins undecided after its first difference. Those pins are proved in
the ECO's own equivalence below, where every SRAM pin is compared, so the
run's list is short of the patch's by the new registers and their one
reader, and by nothing else.

Cause and fix, run by run
-------------------------

The first patch reused any start net that computed the same function over
the draws, wherever it lay. The cone of ``response_data[8]`` then read an
inverter of ``g_min[8]`` in the lane, 0.48 pF away, and the layout missed
setup by 2.03 ns there and 0.71 ns on the lane path that shares it. The
new flops also took the nearest free clock leaf anywhere in their tree, and
their scan links failed hold in functional mode by 1.18 ns.

.. code-block:: text

   u_ring_slave.u_register_block.response_data[8]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.114   10.148   -2.034 (VIOLATED)
   lane[0].u_pole_state_file.conductance[10][9]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)    2.275    1.098   -1.176 (VIOLATED)

A reused net now has its driver within 40 um of the patched register, and a
new flop enters its chain ahead of a start flop on its own clock leaf. That
gave −0.169 ns: a new inverter stood halfway between ``access_address[8]``
and its loads, so the register drove 0.06 pF more and a 30-buffer chain
behind it lost 0.16 ns. New cells now stand nearer the start cells that
feed them (weight four), which gave +0.112 ns.

Sign-off's equivalence and netlist simulation then found
``amp_pb_empty`` wrong: its load enable came from a start gate that matched
over the draws but not in every state, and the playback run read
``PB_EMPTY`` set after all-zero samples. Cones are now copied down to
register, macro and port nets, so each copy computes the patched netlist's
function exactly (134 gates against 120). The new cells' names also had to
escape their brackets as the start's names do, since the extractor and the
power check read ``storage[4][64]`` as a bus bit and lost 29 nets.

Last, sign-off's equivalence of the layout with the fresh synthesis left 19
multiplier registers undecided, since synthesis had restructured logic that
the ECO does not touch. Sign-off now compares the layout with release 1.1's
synthesized netlist carrying the same cones (``eco_synth.v``), which passes
in 54 s, and ``make eco-equivalence`` proves that netlist and the ECO's
netlist equal to the patched RTL.

The first clean sign-off of this layout (r6, stopped) failed only in
``electrical``: a new inverter drove a new gate 2.579 ns slow at the slow
corner set, where the limit is 2.507 ns. The routed repair had judged it on
the nominal extraction, which has 12% less capacitance. The new cells now
get a slew and capacitance repair with 20% margin before routing, which
inserted 23 buffers and resized 4 cells, and the layout passes
``electrical`` 19 of 19.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow setup
     - Flow hold
     - Cells added
     - What failed
   * - first patch
     - −2.034
     - −1.176
     - 84 (the stage's own count)
     - far reused nets, scan links across clock leaves
   * - reach and leaf-local scan
     - −0.169
     - +0.108
     - not counted
     - a long branch on a critical register
   * - placement weights, repair
     - +0.112
     - +0.107
     - 188
     - ``amp_pb_empty`` (equivalence and netlist simulation)
   * - exact cones, escaped names
     - +0.113
     - +0.107
     - 182
     - one new inverter's slew at the slow corner set
   * - slew and capacitance margin (e1)
     - +0.113
     - +0.107
     - 185
     -

The flow's figures are worst slacks on sign-off's corner sets after the
stage, against +0.113 and +0.104 ns on the start.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - e1
   * - cells added (sign-off's count, fill aside)
     - 185: 134 gates, 9 flops, 3 tie cells, 3 split buffers and 36 from
       the two repairs
   * - start cells removed
     - 47, the old cones' gates and buffers
   * - start cells resized or moved
     - 0 and 0
   * - nets routed again (sign-off's count)
     - 579
   * - masks changed
     - Activ, GatPoly, Cont, pSD, NWell, Metal1 to Metal5 and Via1 to Via4

Three nets had no free load in reach, so their nearest load moved behind a
new buffer (``landed_empty``, ``read_index[0]`` and ``scan_en``). ``make
eco-masks`` lists every GDS layer that the placed cells or the top's shapes
change. TopVia1 and TopMetal1 are unchanged, and the block draws nothing on
TopMetal2.

What was not checked
--------------------

The scope run is as described above: it does not list the new registers
and their reader. The patch's comparison over random draws finds changed
registers, and an input that differs only in states that the draws never
reach would be missed, so the equivalence of the ECO's netlist with the
patched RTL is the proof.
