Scan shift and reset checks
===========================

Two of the project's own checks run on the layout's netlist: a scan shift
through every chain, and a four-state simulation in which no control output
may be unknown after reset. Both run in the simulator with the kit's cell and
SRAM models, without timing, from an unknown start. They were run on the
placed netlist and on the routed one, both from the flow on top of commit
1cff898.

.. code-block:: text

   make scan-check                  # NETLIST and DEF default to build/homer_ame/final.v and final.def
   make reset-check                 # the netlist, then the same bench on the RTL
   make scan-check SCAN_BAD_CHAIN=7
   make reset-check RESET_CUT=u_playback_streamer.amp_pb_valid._DFF

Scan shift
----------

The chain lengths come from the layout and not from the simulation.
``tests/scan_chains.tcl`` reads the DEF in OpenROAD and walks each chain from
its ``scan_in`` port, net by net, through buffers, delay cells and inverters
to the next scan flop's ``SCD`` pin, and from that flop's ``Q`` on, until it
reaches a ``scan_out`` port. It fails when a net reaches no scan input or
more than one, when a flop is reached twice, when chain N does not end on
``scan_out[N]``, when a chain holds flops of more than one clock or of the
wrong one (``clk`` for chains 0 to 14, ``ring_clk`` for chain 15), and when a
scan flop is on no chain. It writes each chain's length and inversion, and
the flops in order.

The bench (``tests/scan_shift_tb.sv``) takes the lengths as plusargs and holds
``scan_mode`` and ``scan_en`` high and both reset pins inactive. Each chain
gets the same 15-bit maximal-length sequence from its own starting point, so
any 15 bits in a row are unique and a chain that is shorter, longer or
crossed with another cannot match. Every 40 ns cycle ``clk`` rises a quarter
period before ``ring_clk``, so a flop on the wrong clock inside a chain
passes its bit on in the same cycle and the chain looks one flop short. The
chains are shifted together for the longest chain's length twice (2,474
shifts), and every bit that leaves a chain after exactly its length is
compared with the bit sent in. An unknown bit is a failure.

The shift also exercises the two scan controls. ``scan_mode`` must bypass
both reset synchronizers, whose flops are themselves on the chains, and
``scan_en`` must open every clock gate through its test enable, since the
gated lane registers hold unknown enables. A trial run of the bench with
``scan_mode`` low failed on every chain (753 wrong bits) on an earlier
placement.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains 0 to 14 (clk)
     - Chain 15 (ring_clk)
     - Buffers and delay cells on the chains
     - Bits compared
     - Result
     - Wall time
   * - ``5_place.v`` (sha256 a33756c6)
     - 1236, then 14 of 1237
     - 168
     - 63
     - 1237 per chain
     - pass
     - 37 s (trace 33 s, shift 4 s)
   * - ``final.v`` (sha256 a1155fb3)
     - 1236, then 14 of 1237
     - 168
     - 248
     - 1237 per chain
     - pass
     - 24 to 30 s (trace 20 to 25 s, shift 3 to 4 s)

All 18,722 scan flops are on a chain, no chain is inverted, and the lengths
match those that the stitching step logged. Almost all of the time goes into
reading the DEF. The simulator needed about 350 MB and under 1 ms a shift for the
whole netlist on two threads, so the chains are flushed whole and no shorter
pattern was needed.

Reset
-----

The interface document's ports table and its section on resets decide which
outputs are control outputs.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
     - Reason
   * - ``sol_out_valid``
     - yes
     - qualifies the current word
   * - ``amp_pb_valid``
     - yes
     - qualifies the playback sample and falls with the core reset
   * - ``ring_frame_out``
     - yes
     - frame marker of the ring, low during a ring reset
   * - ``ring_dout``
     - yes
     - passes every byte outside a frame, so an unknown byte would reach the next slave's hop count
   * - ``sol_out_cur``, ``sol_out_pole``, ``amp_pb_data``
     - no
     - data qualified by a valid
   * - ``scan_out``
     - reported only
     - outside shift it shows the last flop of each chain, mostly a data register without reset, and the interface gives it no functional value

The bench (``tests/reset_x_tb.sv``) runs both clocks from time 0 with every
input known, holds ``rst_n`` and ``ring_rst_n`` low for 320 ns, the
specification's minimum, which covers 8 rising edges of ``ring_clk`` and 50
of ``clk``, and releases both together. For the next 600 core cycles (800
since the release 1.2 runs) it reads the control outputs once every cycle of
their own clock. To have the logic do something, it sends two steps of 48
solver words, selects poles 0 to 7 for playback over the ring, reads ``ID``
(and ``STATUS`` since release 1.2), and holds ``amp_pb_ready`` low until
after the first playback handover, then toggles it. Only closed poles are
used, since the parameter memories hold no known words and an open pole would
read them. The run fails unless 96 current words, at least one playback
sample and 45 ring frame bytes come out (63 with the ``STATUS`` read). The
figures below are from the first version.

.. list-table::
   :header-rows: 1

   * - Design
     - Values checked
     - Unknown
     - Current words, playback samples, frame bytes
     - ``scan_out`` bits unknown at some time
     - Wall time
   * - RTL
     - 1392
     - 0
     - 96, 8, 45
     - none
     - under 1 s
   * - ``5_place.v``
     - 1392
     - 0
     - 96, 8, 45
     - 15 of 16 (all but chain 4)
     - 1 s
   * - ``final.v``
     - 1392
     - 0
     - 96, 8, 45
     - 15 of 16 (all but chain 4)
     - 1 to 3 s

The ring returned ``ID`` as 48 4d 45 41 with the status byte 0x84 on both the
RTL and the netlist.

Bad inputs
----------

Each check was run on a copy of ``final.v`` with one fault, made at run time
by ``tests/corrupt_netlist.py``, and failed. With ``SCAN_BAD_CHAIN=7`` the
scan input of chain 7's flop 620 was moved to the output of flop 618, so
flop 619 left the chain while the layout still counts 1237:

.. code-block:: text

   SCAN FAIL chain 7 bit 0 after 1237 shifts: scan_out 0, expected 1
   SCAN FAIL chain 7 bit 1 after 1238 shifts: scan_out 1, expected 0
   SCAN FAIL chain 7 bit 3 after 1240 shifts: scan_out 0, expected 1
   SCAN FAIL chain 7 bit 7 after 1244 shifts: scan_out 1, expected 0
   SCAN shifts 2474, chains 16, wrong bits 632
   SCAN FAIL shift through build/checks/scan_bad/bad_netlist.v (log build/checks/scan_bad/sim.log)

With ``RESET_CUT=u_playback_streamer.amp_pb_valid._DFF`` the reset pin of
the ``amp_pb_valid`` register was tied inactive. It holds its value while
``amp_pb_ready`` is low, so it stayed unknown:

.. code-block:: text

   RESET FAIL amp_pb_valid is x at 324.11 ns, 4.11 ns after release
   RESET FAIL amp_pb_valid is x at 330.56 ns, 10.56 ns after release
   RESET checked 1392 values over 600 core cycles after release: 584 unknown
   RESET FAIL build/checks/reset_bad/bad_netlist.v (log build/checks/reset_bad/sim.log)

Three more faults, in copies edited outside the checks, failed too on the
netlist and DEF of an earlier placement run with the same chain lengths. One
flop of chain 15 moved to ``clk`` gave 48 wrong bits on chain 15 only. An open
scan input in chain 3 gave an unknown on every compared bit of that chain. A
DEF with one ``SCD`` connection of chain 3 removed stopped the trace:

.. code-block:: text

   CHAIN FAIL chain 3: after 500 flops net lane\[0\].u_arc_lane.u_add_step.stage2_nan reaches 0 scan inputs or outputs ()
   CHAIN FAIL 737 scan flops on no chain, such as {lane\[0\].u_arc_lane.lane11_g\[0\]$_DFF_P_} ...

What stays unchecked
--------------------

* Both checks run without timing. Hold and setup on the shift paths are left
  to the shift mode of static timing.
* The scan check compares chain lengths and the bits that come out, not the
  order of flops, so a netlist whose chains hold other flops in the same
  number would pass. Capture is not simulated.
* The reset check releases both resets together. Each reset alone, in
  mid-traffic and at every phase of a transfer between clocks, is left to the
  top-level testbench. No pole is opened, no event list runs and the
  memories are never written, so the logic behind them is not exercised from
  a known state.
* On the RTL, four-state simulation is optimistic where an unknown condition
  selects a branch, so the RTL run shows less than the netlist run.
* 15 of the 16 ``scan_out`` bits are unknown on the netlists after reset in
  functional mode, while the RTL drives them low. The interface gives
  ``scan_out`` no functional value, so this is not a failure here, but the
  chip must not rely on it outside scan.
