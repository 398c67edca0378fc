diff -ru a/tb/homer_ame_bench_pkg.sv b/tb/homer_ame_bench_pkg.sv
--- a/tb/homer_ame_bench_pkg.sv
+++ b/tb/homer_ame_bench_pkg.sv
@@ -49,6 +49,10 @@
   localparam logic [31:0] G_EXT_RESET = 32'h358637BD;
   localparam logic [31:0] G_MIN_RESET = 32'h0DA24260;
 
+  // Revision 1 is ECO 1, which reads in CONFIG bits 15:8
+  localparam int REVISION = 1;
+  localparam logic [31:0] CONFIG_RESET = (32'(REVISION) << 8) | 32'(LANES);
+
   // Status bits
   localparam int STATUS_BAD_POLE = 0;
   localparam int STATUS_HAZARD = 1;
@@ -58,6 +62,7 @@
   localparam int STATUS_PB_DROPPED = 5;
   localparam int STATUS_PB_LATE = 6;
   localparam int STATUS_CONFLICT = 7;
+  localparam int STATUS_PB_EMPTY = 8;
 
   // Ring status byte
   localparam int RING_ACCEPTED = 0;
diff -ru a/tb/homer_ame_tb.sv b/tb/homer_ame_tb.sv
--- a/tb/homer_ame_tb.sv
+++ b/tb/homer_ame_tb.sv
@@ -216,8 +216,12 @@
   class playback_hypothesis;
     logic [63:0] pending_sample [$];
     int          pending_step [$];
+    bit          pending_empty [$];
     int          dropped_count;
     bit          status_dropped;
+    bit          status_empty;
+    bit          status_empty_unknown;
+    int          empty_set_edge;
     bit          dropped [int];
     bit          first_dropped [int];
     int          stream_step;
@@ -227,6 +231,9 @@
     function new();
       dropped_count = 0;
       status_dropped = 1'b0;
+      status_empty = 1'b0;
+      status_empty_unknown = 1'b0;
+      empty_set_edge = -1;
       stream_step = -1;
       stream_start = -1;
       stream_end = -1;
@@ -237,8 +244,12 @@
       other = new();
       other.pending_sample = pending_sample;
       other.pending_step = pending_step;
+      other.pending_empty = pending_empty;
       other.dropped_count = dropped_count;
       other.status_dropped = status_dropped;
+      other.status_empty = status_empty;
+      other.status_empty_unknown = status_empty_unknown;
+      other.empty_set_edge = empty_set_edge;
       other.dropped = dropped;
       other.first_dropped = first_dropped;
       other.stream_step = stream_step;
@@ -261,8 +272,10 @@
 
     function bit same_as(input playback_hypothesis other);
       if (dropped_count != other.dropped_count || stream_step != other.stream_step) return 1'b0;
+      if (status_empty != other.status_empty || status_empty_unknown != other.status_empty_unknown) return 1'b0;
       if (pending_sample.size() != other.pending_sample.size()) return 1'b0;
       foreach (pending_sample[index]) if (pending_sample[index] !== other.pending_sample[index]) return 1'b0;
+      foreach (pending_empty[index]) if (pending_empty[index] != other.pending_empty[index]) return 1'b0;
       if (first_dropped.size() != other.first_dropped.size()) return 1'b0;
       return 1'b1;
     endfunction
@@ -277,6 +290,9 @@
   logic [63:0]        pb_previous_data;
   bit                 playback_lost;
   int                 playback_taken;
+  int                 playback_empty_taken;
+  int                 playback_zero_taken;
+  int                 playback_last_take_edge;
   logic [47:0]        pb_select_new;
   bit                 pb_select_pending;
 
@@ -293,6 +309,8 @@
   bit          playback_any_pending;
   bit          playback_some_done;
   bit          playback_queue_empty;
+  bit          playback_all_empty;
+  bit          playback_none_empty;
   int          playback_first_pending;
   int          playback_max_dropped;
 
@@ -386,6 +404,10 @@
   logic [47:0] playback_select_value;
   bit          playback_clear_status_request;
   bit          playback_clear_count_request;
+  bit          playback_clear_empty_request;
+  int          playback_clear_empty_edge;
+  bit          playback_empty_force_request;
+  bit          playback_empty_force_value;
   bit          playback_clear_late_request;
   int          late_base;
 
@@ -1078,8 +1100,9 @@
     for (int pole = 0; pole < pole_count; pole++) begin
       if (!select[pole]) continue;
       key = longint'(step) * 64 + pole;
-      hypothesis.pending_sample.push_back(pb_written.exists(key) ? pb_sample[key] : {QNAN, QNAN});
+      hypothesis.pending_sample.push_back(pb_written.exists(key) ? pb_sample[key] : 64'h0);
       hypothesis.pending_step.push_back(step);
+      hypothesis.pending_empty.push_back(!pb_written.exists(key));
     end
     hypothesis.stream_step = step;
     hypothesis.stream_start = edge_number;
@@ -1144,10 +1167,12 @@
   // A sample taken at this edge
   function automatic void playback_take(input int edge_number, input logic [63:0] sample);
     playback_hypothesis next_list [$];
+    bit taken_empty [$];
     string expected;
     playback_taken++;
+    playback_last_take_edge = edge_number;
     expected = "";
-    if (forbid_playback_nan && sample !== {QNAN, QNAN} && (is_nan(sample[63:32]) || is_nan(sample[31:0])))
+    if (forbid_playback_nan && (is_nan(sample[63:32]) || is_nan(sample[31:0])))
       fail("amp_pb_data", $sformatf("sample %h taken at edge %0d holds a NaN", sample, edge_number));
     foreach (hypotheses[index]) begin
       playback_hypothesis hypothesis;
@@ -1161,6 +1186,14 @@
       if (hypothesis.pending_sample[0] !== sample) continue;
       void'(hypothesis.pending_step.pop_front());
       void'(hypothesis.pending_sample.pop_front());
+      taken_empty.push_back(hypothesis.pending_empty.pop_front());
+
+      // an empty sample taken at edge t sets PB_EMPTY at edge t + 2
+      if (taken_empty[$]) begin
+        hypothesis.status_empty = 1'b1;
+        hypothesis.status_empty_unknown = 1'b0;
+        hypothesis.empty_set_edge = edge_number + 2;
+      end
       if (hypothesis.pending_sample.size() == 0) hypothesis.stream_end = edge_number;
       next_list.push_back(hypothesis);
     end
@@ -1170,6 +1203,8 @@
       playback_lost = 1'b1;
       return;
     end
+    if (taken_empty[0]) playback_empty_taken++;
+    else if (sample === 64'h0) playback_zero_taken++;
     hypotheses = next_list;
     playback_prune();
   endfunction
@@ -1315,6 +1350,8 @@
   function automatic void playback_summary();
     playback_all_dropped = 1'b1;
     playback_none_dropped = 1'b1;
+    playback_all_empty = 1'b1;
+    playback_none_empty = 1'b1;
     playback_any_pending = 1'b0;
     playback_some_done = 1'b0;
     playback_max_dropped = 0;
@@ -1323,6 +1360,8 @@
     foreach (hypotheses[index]) begin
       playback_all_dropped = playback_all_dropped & hypotheses[index].status_dropped;
       playback_none_dropped = playback_none_dropped & !hypotheses[index].status_dropped;
+      playback_all_empty = playback_all_empty & hypotheses[index].status_empty & !hypotheses[index].status_empty_unknown;
+      playback_none_empty = playback_none_empty & !hypotheses[index].status_empty;
       playback_any_pending = playback_any_pending | (hypotheses[index].pending_sample.size() > 0);
       playback_some_done = playback_some_done | (hypotheses[index].pending_sample.size() == 0);
       if (hypotheses[index].dropped_count > playback_max_dropped) playback_max_dropped = hypotheses[index].dropped_count;
@@ -1383,6 +1422,26 @@
       playback_clear_count_request = 1'b0;
       foreach (hypotheses[index]) hypotheses[index].dropped_count = 0;
     end
+
+    // The clear lands at an unknown edge after its B8, so a set from then on may or may not survive it
+    if (playback_clear_empty_request) begin
+      playback_clear_empty_request = 1'b0;
+      foreach (hypotheses[index]) begin
+        if (hypotheses[index].status_empty && hypotheses[index].empty_set_edge >= playback_clear_empty_edge) begin
+          hypotheses[index].status_empty_unknown = 1'b1;
+        end else begin
+          hypotheses[index].status_empty = 1'b0;
+          hypotheses[index].status_empty_unknown = 1'b0;
+        end
+      end
+    end
+    if (playback_empty_force_request) begin
+      playback_empty_force_request = 1'b0;
+      foreach (hypotheses[index]) begin
+        hypotheses[index].status_empty = playback_empty_force_value;
+        hypotheses[index].status_empty_unknown = 1'b0;
+      end
+    end
   endfunction
 
   function automatic void core_tick_body();
@@ -1843,6 +1902,10 @@
       model_status_maybe = model_status_maybe & ~data[7:0];
       if (data[STATUS_PB_DROPPED]) playback_clear_status_request = 1'b1;
       if (data[STATUS_PB_LATE]) late_status_cleared = 1'b1;
+      if (data[STATUS_PB_EMPTY]) begin
+        playback_clear_empty_request = 1'b1;
+        playback_clear_empty_edge = host_accept_core_edge;
+      end
     end else if (address == ADDRESS_WDATA_HI) begin
       host_wdata_hi = data;
       host_wdata_hi_known = 1'b1;
@@ -2096,7 +2159,8 @@
     if (!playback_all_dropped && !playback_none_dropped) status_mask[STATUS_PB_DROPPED] = 1'b0;
     expected_status[STATUS_PB_LATE] = late_count_seen > 0;
     if (late_status_cleared) status_mask[STATUS_PB_LATE] = 1'b0;
-    check_register(ADDRESS_STATUS, {24'd0, expected_status}, {24'hFFFFFF, status_mask}, {label, " STATUS"});
+    check_register(ADDRESS_STATUS, {23'd0, playback_all_empty, expected_status},
+                   {23'h7FFFFF, playback_all_empty || playback_none_empty, status_mask}, {label, " STATUS"});
   endtask
 
   // ==========================================================================
@@ -2470,6 +2534,56 @@
     check_arc_history("breaker");
     check_counters("breaker");
     for (int breaker = 0; breaker < breaker_count; breaker += 5) check_breaker(breaker, "breaker end");
+
+    // Breakers 9 and 11 reclose at one strobe. Pole 33's word is written back before it, and pole 27's word is in
+    // flight across it, so its write-back is cancelled. Both read back closed with G at +inf.
+    write_parameters((48'h1 << 27) | (48'h1 << 33), 0);
+    stimulus_voltage[27] = real_to_float(800.0);
+    stimulus_voltage[33] = real_to_float(-600.0);
+    first = tick + 60;
+    schedule_relay(first, 16'h0000, 16'h0A00);
+    schedule_relay(first + 10, 16'h0000, 16'h0000);
+    schedule_word(first + 10, 33 % LANES, 33, stimulus_voltage[33], stimulus_resistance[33]);
+    schedule_word(first + 104 - 30, 27 % LANES, 27, stimulus_voltage[27], stimulus_resistance[27]);
+    schedule_strobe(first + 100);
+    wait_until_tick(first + 104 + 40);
+    for (int pole = 27; pole <= 35; pole++) if (pole <= 29 || pole >= 33) check_pole(pole, "breaker reclosed");
+
+    // Breaker 9 trips and recloses with a word of pole 27 written back at the very edge of contacts made, and
+    // breaker 14 closes for the commands below
+    ring_write(ADDRESS_OPEN_DELAY + 14, 32'd3, FLAG_PROMPT, "breaker");
+    first = tick + 30;
+    schedule_relay(first, 16'h0200, 16'h4000);
+    schedule_relay(first + 10, 16'h0000, 16'h0000);
+    schedule_strobe(first + 60);
+    schedule_relay(first + 100, 16'h0000, 16'h0200);
+    schedule_relay(first + 110, 16'h0000, 16'h0000);
+    schedule_strobe(first + 260);
+    schedule_word(first + 264 - WRITEBACK, 27 % LANES, 27, stimulus_voltage[27], stimulus_resistance[27]);
+    wait_until_tick(first + 300);
+    for (int pole = 27; pole <= 29; pole++) check_pole(pole, "breaker reclosed at a write-back");
+
+    // Breaker 14 opens on a delay of three steps. A close and a trip between every two strobes change neither its
+    // state nor its timer, and it separates at the fourth strobe after its trip.
+    schedule_relay(tick + 4, 16'h4000, 16'h0000);
+    schedule_relay(tick + 14, 16'h0000, 16'h0000);
+    wait_ticks(20);
+    for (int strobes = 0; strobes < 4; strobes++) begin
+      check_breaker(14, "breaker 14 opening");
+      schedule_relay(tick + 4, 16'h0000, 16'h4000);
+      schedule_relay(tick + 14, 16'h0000, 16'h0000);
+      schedule_relay(tick + 64, 16'h4000, 16'h0000);
+      schedule_relay(tick + 74, 16'h0000, 16'h0000);
+      wait_ticks(80);
+      check_breaker(14, "commands while breaker 14 opens");
+      schedule_strobe(tick + 4);
+      wait_ticks(20);
+    end
+    check_breaker(14, "breaker 14 at the fourth strobe");
+    wait_quiet(60);
+    check_contact_history("breaker reclose and commands");
+    check_arc_history("breaker reclose and commands");
+    check_counters("breaker reclose and commands");
   endtask
 
   // ==========================================================================
@@ -2558,7 +2672,7 @@
 
     // reset values
     check_register(ADDRESS_ID, BLOCK_ID, 32'hFFFFFFFF, "ring reset value");
-    check_register(ADDRESS_CONFIG, 32'(LANES), 32'hFFFFFFFF, "ring reset value");
+    check_register(ADDRESS_CONFIG, CONFIG_RESET, 32'hFFFFFFFF, "ring reset value");
     check_register(ADDRESS_STATUS, 32'h0, 32'hFFFFFFFF, "ring reset value");
     check_register(ADDRESS_WDATA_HI, 32'h0, 32'hFFFFFFFF, "ring reset value");
     check_register(ADDRESS_RDATA_HI, 32'h0, 32'hFFFFFFFF, "ring reset value");
@@ -2630,7 +2744,7 @@
     // unmapped addresses
     unmapped = '{16'h000A, 16'h00FF, 16'h0104, 16'h010F, 16'h0140, 16'h01FF, 16'h0206, 16'h02FF, 16'h0304, 16'h0460,
                  16'h04FF, 16'h0500, 16'h0FFF, ADDRESS_PARAMETERS + 16'(16'h0200 * LANES), 16'h2100, 16'h3200, 16'h4200,
-                 16'h8000, 16'hFFFF};
+                 16'h8000, 16'hFFFF, 16'h0380, 16'h03FF, 16'h4201, 16'h43FF, 16'h4FFF};
     foreach (unmapped[index]) begin
       ring_access(COMMAND_READ, unmapped[index], 32'h0, FLAG_PROMPT | FLAG_BAD_ADDRESS, "ring unmapped", value, outcome);
       ring_access(COMMAND_WRITE, unmapped[index], 32'h0, FLAG_PROMPT | FLAG_BAD_ADDRESS, "ring unmapped", value, outcome);
@@ -2692,7 +2806,7 @@
     ring_write(ADDRESS_G_MIN, model_g_min, FLAG_PROMPT, "ring other registers");
     ring_write(ADDRESS_WDATA_HI, 32'h0F0F0F0F, FLAG_PROMPT, "ring other registers");
     check_register(ADDRESS_ID, BLOCK_ID, 32'hFFFFFFFF, "ring read-only ID");
-    check_register(ADDRESS_CONFIG, 32'(LANES), 32'hFFFFFFFF, "ring read-only CONFIG");
+    check_register(ADDRESS_CONFIG, CONFIG_RESET, 32'hFFFFFFFF, "ring read-only CONFIG");
     check_counters("ring counts after writes to other registers");
     ring_write(ADDRESS_BAD_POLE_COUNT, 32'h1, FLAG_PROMPT, "ring clear");
     ring_write(ADDRESS_HAZARD_COUNT, 32'h0, FLAG_PROMPT, "ring clear");
@@ -2715,6 +2829,24 @@
     if (value !== param_b[0][12 / LANES][31:0])
       fail("ring_dout B4-B7", $sformatf("ring busy: parameter read %h, expected %h", value, param_b[0][12 / LANES][31:0]));
 
+    // An unmapped access in the playback register page, then writes to both playback buffers while words of pole 12
+    // merge into one of them every cycle, then an unmapped access next to the buffers. Only the unmapped ones end
+    // with BAD_ADDRESS.
+    for (int edge_number = tick + 4; edge_number < tick + 400; edge_number++)
+      schedule_word(edge_number, 0, 12, stimulus_voltage[12], stimulus_resistance[12]);
+    wait_ticks(10);
+    ring_access(COMMAND_READ, 16'h0304, 32'h0, FLAG_PROMPT | FLAG_BAD_ADDRESS, "ring playback pages", value, outcome);
+    memory_write(16'h4080, 64'h0123456789ABCDEF, 0, "ring playback pages");
+    memory_write(16'h4180, 64'hFEDCBA9876543210, 0, "ring playback pages");
+    ring_access(COMMAND_WRITE, 16'h4200, 32'h0, FLAG_PROMPT | FLAG_BAD_ADDRESS, "ring playback pages", value, outcome);
+    wait_quiet(5);
+    for (int buffer = 0; buffer < 2; buffer++) begin
+      memory_read(16'h4080 + 16'(16'h0100 * buffer), wide, 0, "ring playback pages");
+      if (wide !== memory_mirror[int'(16'h4080) + 256 * buffer])
+        fail($sformatf("memory %h", 16'h4080 + 16'(16'h0100 * buffer)),
+             $sformatf("read %h, written %h", wide, memory_mirror[int'(16'h4080) + 256 * buffer]));
+    end
+
     // commands other than status, write and read
     foreach (entries[index]) begin
       ring_access(8'h03 + 8'(index * 120), ADDRESS_WDATA_HI, 32'h11111111, FLAG_PROMPT, "ring bad command", value, outcome);
@@ -3605,6 +3737,262 @@
   endtask
 
   // ==========================================================================
+  // Run 12: empty playback samples, PB_EMPTY and the block revision
+  // ==========================================================================
+
+  // Steps of words for the poles of each mask (those of zero_poles at V = +0), each ended by its strobe. Strobes
+  // are 150 cycles apart, so that a full selection leaves before the next, and a step's words start 60 cycles
+  // after its strobe, so that no pole is sent again within its flight.
+  task automatic empty_steps(input logic [47:0] masks [$], input logic [47:0] zero_poles, inout int last_strobe);
+    int edge_number;
+    int strobe_edge;
+    edge_number = tick + 10;
+    foreach (masks[step]) begin
+      if (edge_number < last_strobe + 60) edge_number = last_strobe + 60;
+      for (int pole = 0; pole < pole_count; pole++)
+        stimulus_voltage[pole] = zero_poles[pole] ? 32'h00000000 : real_to_float(40.0 * (pole + 1) + 3.0 * step);
+      void'(schedule_step_words(edge_number, masks[step]));
+      strobe_edge = edge_number + 56;
+      if (strobe_edge < last_strobe + 150) strobe_edge = last_strobe + 150;
+      schedule_strobe(strobe_edge);
+      last_strobe = strobe_edge;
+    end
+  endtask
+
+  // One strobe with no words in the step it ends, at least 150 cycles after the last
+  task automatic empty_strobe(inout int last_strobe);
+    int edge_number;
+    edge_number = tick + 10;
+    if (edge_number < last_strobe + 150) edge_number = last_strobe + 150;
+    schedule_strobe(edge_number);
+    last_strobe = edge_number;
+  endtask
+
+  function automatic void force_empty_status(input bit value);
+    playback_empty_force_value = value;
+    playback_empty_force_request = 1'b1;
+  endfunction
+
+  // A G_OPEN write queued at ring tick issue_tick, against a separation of the breaker whose poles change at edge
+  // b + offset + 1, where b is the clk edge that samples the write's B8. The separation takes G_OPEN as it stands
+  // after edge b + offset, so the write took effect at or before that edge exactly when the poles get its value.
+  task automatic landing_trial(input int breaker, input int issue_tick, input int offset, input logic [31:0] value,
+                               output bit landed);
+    logic [31:0] g_read;
+    logic [31:0] ignored;
+    int b8_edge;
+    int strobe_edge;
+    int outcome;
+    @(ring_tick_done);
+    b8_edge = predicted_b8_core_edge(issue_tick - ring_tick);
+    strobe_edge = b8_edge + offset - 3;
+    schedule_relay(strobe_edge - 40, 16'(1 << breaker), 16'h0000);
+    schedule_relay(strobe_edge - 30, 16'h0000, 16'h0000);
+    schedule_strobe(strobe_edge);
+    while (ring_tick < issue_tick) @(ring_tick_done);
+    ring_access(COMMAND_WRITE, ADDRESS_G_OPEN, value, FLAG_PROMPT | FLAG_NO_MODEL, "write landing", ignored, outcome);
+    if (host_accept_core_edge != b8_edge)
+      fail("bench", $sformatf("write landing: B8 at clk edge %0d, predicted %0d", host_accept_core_edge, b8_edge));
+    wait_until_tick(strobe_edge + 10);
+    ring_read(ADDRESS_POLE_G + 16'(6 * breaker), g_read, FLAG_PROMPT, "write landing");
+    landed = g_read === value;
+    if (!landed && g_read !== model_g_open)
+      fail($sformatf("G[%0d]", 3 * breaker), $sformatf("write landing: %h after a separation, expected G_OPEN %h or %h",
+                                                        g_read, model_g_open, value));
+    for (int pole = 3 * breaker; pole < 3 * breaker + 3; pole++) pole_state[pole].g = g_read;
+    model_g_open = value;
+  endtask
+
+  // A clearing write of PB_EMPTY queued at ring tick issue_tick, and the empty sample on the port taken at edge
+  // b + take_offset, where b is the clk edge that samples the write's B8. The set lands two edges after the take.
+  task automatic set_clear_trial(input int issue_tick, input int take_offset, input bit expected, input bit after_done,
+                                 input string label);
+    logic [31:0] status;
+    logic [31:0] ignored;
+    int b8_edge;
+    int take_edge;
+    int outcome;
+    @(ring_tick_done);
+    b8_edge = predicted_b8_core_edge(issue_tick - ring_tick);
+    take_edge = b8_edge + take_offset;
+    schedule_strobe(take_edge - 110);
+    ready_schedule[take_edge] = 1'b1;
+    while (ring_tick < issue_tick) @(ring_tick_done);
+    ring_access(COMMAND_WRITE, ADDRESS_STATUS, 32'h00000100, FLAG_PROMPT | FLAG_NO_MODEL, label, ignored, outcome);
+    if (host_accept_core_edge != b8_edge)
+      fail("bench", $sformatf("%s: B8 at clk edge %0d, predicted %0d", label, host_accept_core_edge, b8_edge));
+    if (after_done && take_edge <= host_frame_core_edge)
+      fail("bench", $sformatf("%s: take at edge %0d is not after the DONE frame at edge %0d", label, take_edge,
+                              host_frame_core_edge));
+    wait_until_tick(take_edge + 4);
+    if (playback_last_take_edge != take_edge)
+      fail("bench", $sformatf("%s: last sample taken at edge %0d, planned %0d", label, playback_last_take_edge, take_edge));
+    ring_read(ADDRESS_STATUS, status, FLAG_PROMPT, label);
+    if (status[STATUS_PB_EMPTY] !== expected)
+      fail("STATUS", $sformatf("%s: PB_EMPTY %b after a set at edge %0d and a clearing write with B8 at edge %0d, expected %b",
+                               label, status[STATUS_PB_EMPTY], take_edge + 2, b8_edge, expected));
+    force_empty_status(status[STATUS_PB_EMPTY]);
+    wait_ticks(2);
+  endtask
+
+  task automatic test_playback_empty();
+    logic [47:0] masks [$];
+    logic [31:0] value;
+    int last_strobe;
+    int empty_before;
+    int take_edge;
+    int step_start;
+    int first_issue;
+    int trial;
+    int separated;
+    int low;
+    int high;
+    int middle;
+    bit landed;
+
+    // revision and reset values
+    check_register(ADDRESS_CONFIG, CONFIG_RESET, 32'hFFFFFFFF, "playback_empty CONFIG");
+    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFFFFFF, "playback_empty STATUS after reset");
+    for (int pole = 0; pole < pole_count; pole++) stimulus_resistance[pole] = real_to_float(2.0 + 0.125 * pole);
+    ready_percent = 100;
+    last_strobe = -1000;
+
+    // every selected pole has its word, two of them at V = +0: all-zero samples, and no empty one
+    ring_write(ADDRESS_PB_SELECT_LOW, 32'h000000FF, FLAG_PROMPT, "all-zero samples");
+    masks = '{48'hFF, 48'hFF, 48'hFF};
+    empty_steps(masks, 48'h24, last_strobe);
+    wait_until_tick(last_strobe + HANDOVER_DELAY + 3 + 40);
+    if (playback_zero_taken != 6 || playback_empty_taken != 0)
+      fail("amp_pb_data", $sformatf("all-zero samples: %0d all-zero and %0d empty samples taken, expected 6 and 0",
+                                    playback_zero_taken, playback_empty_taken));
+    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFFFFFF, "all-zero samples, none empty");
+
+    // all 48 poles selected, with poles missing from the steps: their samples are zeros and set PB_EMPTY
+    ring_write(ADDRESS_PB_SELECT_LOW, 32'hFFFFFFFF, FLAG_PROMPT, "empty poles");
+    ring_write(ADDRESS_PB_SELECT_HIGH, 32'h0000FFFF, FLAG_PROMPT, "empty poles");
+    masks = '{{POLES{1'b1}} & ~((48'h1 << 5) | (48'h1 << 17) | (48'h1 << 40)), 48'h555555555555, {POLES{1'b1}}};
+    empty_steps(masks, 48'h200, last_strobe);
+    schedule_word(last_strobe + 20, 0, 50, real_to_float(1.0), real_to_float(1.0));
+    wait_until_tick(last_strobe + HANDOVER_DELAY + 3 + 70);
+    if (playback_empty_taken != 27)
+      fail("amp_pb_data", $sformatf("empty poles: %0d empty samples taken, expected 27", playback_empty_taken));
+    check_counters("empty poles");
+    check_register(ADDRESS_STATUS, 32'h00000101, 32'hFFFFFFFF, "empty poles");
+    check_register(ADDRESS_STATUS, 32'h00000101, 32'hFFFFFFFF, "empty poles, STATUS read again");
+    ring_write(ADDRESS_STATUS, 32'h00000100, FLAG_PROMPT, "PB_EMPTY cleared");
+    check_register(ADDRESS_STATUS, 32'h00000001, 32'hFFFFFFFF, "PB_EMPTY cleared, BAD_POLE kept");
+
+    // an empty sample held on the port by ready low sets nothing until it is taken
+    ring_write(ADDRESS_PB_SELECT_LOW, 32'h00000002, FLAG_PROMPT, "ready held low");
+    ring_write(ADDRESS_PB_SELECT_HIGH, 32'h00000000, FLAG_PROMPT, "ready held low");
+    ready_percent = 0;
+    empty_before = playback_empty_taken;
+    empty_strobe(last_strobe);
+    wait_until_tick(last_strobe + HANDOVER_DELAY + 3 + 20);
+    if (amp_pb_valid !== 1'b1 || amp_pb_data !== 64'h0)
+      fail("amp_pb_valid", $sformatf("ready held low: valid %b data %h, expected the empty sample of pole 1 offered",
+                                     amp_pb_valid, amp_pb_data));
+    check_register(ADDRESS_STATUS, 32'h00000001, 32'hFFFFFFFF, "empty sample offered, not taken");
+    if (amp_pb_valid !== 1'b1 || playback_empty_taken != empty_before)
+      fail("amp_pb_valid", "ready held low: the empty sample left while ready was low");
+    take_edge = tick + 5;
+    ready_schedule[take_edge] = 1'b1;
+    wait_until_tick(take_edge + 3);
+    if (playback_empty_taken != empty_before + 1 || playback_last_take_edge != take_edge)
+      fail("amp_pb_valid", $sformatf("ready held low: empty sample not taken at edge %0d", take_edge));
+    check_register(ADDRESS_STATUS, 32'h00000101, 32'hFFFFFFFF, "empty sample taken after ready was held low");
+    ring_write(ADDRESS_STATUS, 32'h000000FF, FLAG_PROMPT, "bits 7 to 0 cleared");
+    check_register(ADDRESS_STATUS, 32'h00000100, 32'hFFFFFFFF, "bits 7 to 0 cleared, PB_EMPTY kept");
+    ring_write(ADDRESS_STATUS, 32'hFFFFFE00, FLAG_PROMPT, "bit 8 written 0");
+    check_register(ADDRESS_STATUS, 32'h00000100, 32'hFFFFFFFF, "bit 8 and bits 31 to 9 written 0 and 1");
+    ring_write(ADDRESS_STATUS, 32'h00000100, FLAG_PROMPT, "PB_EMPTY cleared");
+    check_register(ADDRESS_STATUS, 32'h00000000, 32'hFFFFFFFF, "PB_EMPTY cleared");
+
+    // an empty selection sends nothing
+    ready_percent = 100;
+    ring_write(ADDRESS_PB_SELECT_LOW, 32'h00000000, FLAG_PROMPT, "empty selection");
+    empty_strobe(last_strobe);
+    empty_strobe(last_strobe);
+    wait_until_tick(last_strobe + HANDOVER_DELAY + 3 + 30);
+    check_register(ADDRESS_STATUS, 32'h00000000, 32'hFFFFFFFF, "empty selection");
+
+    // Step A's stored sample of pole 1 is held on the port. Step A + 1, which has no word, is dropped at its
+    // handover, and step A + 2 at its first strobe, so neither sends its empty sample.
+    ring_write(ADDRESS_PB_SELECT_LOW, 32'h00000002, FLAG_PROMPT, "dropped steps");
+    ready_percent = 0;
+    step_start = tick + 10;
+    if (step_start < last_strobe + 4) step_start = last_strobe + 4;
+    schedule_word(step_start, 1 % LANES, 1, real_to_float(300.0), stimulus_resistance[1]);
+    empty_strobe(last_strobe);
+    empty_strobe(last_strobe);
+    wait_until_tick(last_strobe + HANDOVER_DELAY + 3 + 25);
+    ready_percent = 100;
+    ring_write(ADDRESS_PB_SELECT_LOW, 32'h00000000, FLAG_PROMPT, "dropped steps");
+    empty_strobe(last_strobe);
+    wait_until_tick(last_strobe + HANDOVER_DELAY + 3 + 30);
+    check_counters("dropped steps");
+    check_register(ADDRESS_PB_DROPPED, 32'd2, 32'hFFFFFFFF, "dropped steps");
+    check_register(ADDRESS_STATUS, 32'h00000020, 32'hFFFFFFFF, "dropped steps set no PB_EMPTY");
+    ring_write(ADDRESS_STATUS, 32'h00000020, FLAG_PROMPT, "dropped steps");
+
+    // A clear and a set at one edge. The ports show the edge at which a ring write is applied only to within the
+    // handshake, so the bench first finds it by G_OPEN writes, which a separation takes as it stands in the cycle
+    // before, and takes a STATUS write to land at the same edge as a G_OPEN write. Every write is queued at ring
+    // ticks 129 apart, where both clocks stand in the same phase, so each lands the same number of clk edges
+    // after its B8.
+    first_issue = ring_tick + 60;
+    while (predicted_b8_core_edge(first_issue - ring_tick) - 20 < last_strobe + 150) first_issue += 129;
+    trial = 0;
+    low = -8;
+    high = 72;
+    landing_trial(4, first_issue, low, 32'h3A800000, landed);
+    if (landed) fail("bench", $sformatf("a G_OPEN write landed %0d clk edges after its B8", low));
+    trial++;
+    landing_trial(5, first_issue + 129 * trial, high, 32'h3A800001, landed);
+    if (!landed) fail("bench", $sformatf("a G_OPEN write did not land within %0d clk edges of its B8", high));
+    trial++;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      landing_trial(4 + trial, first_issue + 129 * trial, middle, 32'h3A800000 + 32'(trial), landed);
+      if (landed) high = middle;
+      else low = middle;
+      trial++;
+    end
+    note($sformatf("a block register write takes effect %0d clk edges after the edge that samples its B8", high));
+    separated = trial;
+
+    // Takes before the clearing frame's B8 and after its DONE frame, whose order the ports show, and takes whose
+    // set lands one edge before the clear, at its edge and one edge after
+    ring_write(ADDRESS_PB_SELECT_LOW, 32'h00000002, FLAG_PROMPT, "PB_EMPTY set and clear");
+    ready_percent = 0;
+    set_clear_trial(first_issue + 129 * trial, -10, 1'b0, 1'b0, "empty sample taken before the clearing frame");
+    trial++;
+    set_clear_trial(first_issue + 129 * trial, high - 3, 1'b0, 1'b0, "set one edge before the clear");
+    trial++;
+    set_clear_trial(first_issue + 129 * trial, high - 2, 1'b1, 1'b0, "set and clear at one edge");
+    trial++;
+    set_clear_trial(first_issue + 129 * trial, high - 1, 1'b1, 1'b0, "set one edge after the clear");
+    trial++;
+    set_clear_trial(first_issue + 129 * trial, 200, 1'b1, 1'b1, "empty sample taken after the clearing frame's DONE");
+    ready_percent = 100;
+
+    wait_quiet(20);
+    check_contact_history("playback_empty");
+    check_arc_history("playback_empty");
+    check_counters("playback_empty");
+    for (int pole = 12; pole < 3 * (4 + separated); pole += 7) check_pole(pole, "playback_empty");
+
+    // a ring reset alone keeps PB_EMPTY, a core reset clears it
+    pulse_ring_reset(minimum_reset_ns());
+    wait_ring_ticks(4);
+    check_register(ADDRESS_STATUS, 32'h00000100, 32'hFFFFFFFF, "PB_EMPTY after a ring reset");
+    pulse_core_reset(minimum_reset_ns());
+    after_core_reset();
+    check_register(ADDRESS_STATUS, 32'h00000000, 32'hFFFFFFFF, "PB_EMPTY after a core reset");
+    check_register(ADDRESS_CONFIG, CONFIG_RESET, 32'hFFFFFFFF, "CONFIG after a core reset");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -3636,6 +4024,9 @@
     forbid_playback_nan = 1'b0;
     playback_lost = 1'b0;
     playback_taken = 0;
+    playback_empty_taken = 0;
+    playback_zero_taken = 0;
+    playback_last_take_edge = -1;
     late_count_seen = 0;
     late_status_cleared = 1'b0;
     core_edge = 0;
@@ -3686,6 +4077,10 @@
     playback_clear_status_request = 1'b0;
     playback_clear_count_request = 1'b0;
     playback_clear_late_request = 1'b0;
+    playback_clear_empty_request = 1'b0;
+    playback_clear_empty_edge = 0;
+    playback_empty_force_request = 1'b0;
+    playback_empty_force_value = 1'b0;
     late_base = 0;
     playback_dropped_check_request = 1'b0;
     playback_late_check_request = 1'b0;
@@ -3834,6 +4229,14 @@
     end
   end
 
+  initial begin
+    @(test_start);
+    if (test_name == "playback_empty") begin
+      test_playback_empty();
+      test_done = 1'b1;
+    end
+  end
+
   task automatic run_selected_test();
     test_known = 0;
     if (test_name == "workload") test_known = 1'b1;
@@ -3847,6 +4250,7 @@
     if (test_name == "extinct") test_known = 1'b1;
     if (test_name == "inflight") test_known = 1'b1;
     if (test_name == "sequencer") test_known = 1'b1;
+    if (test_name == "playback_empty") test_known = 1'b1;
     if (!test_known) begin
       fail("bench", {"unknown test ", test_name});
       return;
