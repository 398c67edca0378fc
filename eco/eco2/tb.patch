diff -ru a/tb/homer_ame_tb.sv b/tb/homer_ame_tb.sv
--- a/tb/homer_ame_tb.sv
+++ b/tb/homer_ame_tb.sv
@@ -97,7 +97,7 @@
   int       ring_edge;
   int       ring_tick;
   bit [3:0] ring_reset_samples;
-  bit [7:0] core_reset_at_ring;
+  bit [31:0] core_reset_at_ring;
   int       core_edge_at_ring [256];
   event     ring_tick_done;
   realtime  core_reset_low_time;
@@ -369,6 +369,8 @@
   int          host_pending_flags;
   int          ring_reset_count;
   int host_frame_core_edge;
+  int host_reset_byte;
+  int host_polls;
 
   // The ring host runs in one process; the run's tasks queue requests to it and wait.
   // This keeps the host's long tasks out of every call site.
@@ -376,6 +378,8 @@
   localparam int REQUEST_COMPLETE = 1;
   localparam int REQUEST_SYNC = 2;
   localparam int REQUEST_FRAME = 3;
+  localparam int REQUEST_PAIR = 4;
+  localparam int REQUEST_REFUSAL = 5;
 
   typedef struct {
     int          kind;
@@ -415,6 +419,13 @@
   int late_count_seen;
   bit late_status_cleared;
 
+  // frames right behind a read, by command and by whether they show its completion
+  int pair_seen [3][2];
+
+  // status bytes behind a read at a core reset, by the byte at which the ring side first saw the reset, from -1
+  string refusal_statuses [13];
+  int    refusal_waiting [13];
+
   // helpers for the runs
   logic [31:0] stimulus_voltage [POLES];
   logic [31:0] stimulus_resistance [POLES];
@@ -484,7 +495,7 @@
   always @(posedge ring_clk) begin
     ring_edge = ring_edge + 1;
     ring_reset_samples = {ring_reset_samples[2:0], ring_rst_n};
-    core_reset_at_ring = {core_reset_at_ring[6:0], !rst_n};
+    core_reset_at_ring = {core_reset_at_ring[30:0], !rst_n};
     core_edge_at_ring[ring_edge % 256] = core_edge;
   end
 
@@ -1549,12 +1560,9 @@
     end
   end
 
-  // Send one frame and collect what the slave shows for each byte
-  task automatic ring_frame(input logic [7:0] frame_bytes [9], input int length, output logic [7:0] seen [9]);
-    int tags [9];
+  // Queue one frame. The bytes that the target replaces are left to the host's checks.
+  function automatic void ring_queue_frame(input logic [7:0] frame_bytes [9], input int length, output int tags [9]);
     bit target;
-    while (ring_lock) @(ring_tick_done);
-    ring_lock = 1'b1;
     target = frame_bytes[0] == 8'h00;
     for (int index = 0; index < length; index++) begin
       ring_byte_t item;
@@ -1571,7 +1579,10 @@
       if (target && index == 8) item.mask = 8'h00;
       ring_queue.push_back(item);
     end
-    begin
+  endfunction
+
+  function automatic void ring_queue_idle(input int count);
+    for (int index = 0; index < count; index++) begin
       ring_byte_t gap;
       gap.frame = 1'b0;
       gap.data = 8'(random_next());
@@ -1580,23 +1591,66 @@
       gap.tag = -1;
       ring_queue.push_back(gap);
     end
-    while (!ring_observed.exists(tags[length-1])) @(ring_tick_done);
+  endfunction
+
+  function automatic void ring_collect(input int tags [9], input int length, output logic [7:0] seen [9]);
     for (int index = 0; index < 9; index++) seen[index] = 8'h00;
     for (int index = 0; index < length; index++) begin
       seen[index] = ring_observed[tags[index]];
       ring_observed.delete(tags[index]);
     end
+  endfunction
+
+  // Send one frame and collect what the slave shows for each byte
+  task automatic ring_frame(input logic [7:0] frame_bytes [9], input int length, output logic [7:0] seen [9]);
+    int tags [9];
+    while (ring_lock) @(ring_tick_done);
+    ring_lock = 1'b1;
+    ring_queue_frame(frame_bytes, length, tags);
+    ring_queue_idle(1);
+    while (!ring_observed.exists(tags[length-1])) @(ring_tick_done);
+    ring_collect(tags, length, seen);
     host_frame_core_edge = ring_observed_core_edge[tags[length-1]];
     ring_lock = 1'b0;
   endtask
 
-  // Core reset as the ring side sees it at the edge that acts on B8: 1 in reset, 0 running, 2 either
-  function automatic int core_reset_view();
-    if (core_reset_at_ring[2:0] == 3'b111) return 1;
-    if (core_reset_at_ring[6:0] == 0 && rst_n === 1'b1) return 0;
+  // Two frames with exactly gap idle bytes between them
+  task automatic ring_frame_pair(input logic [7:0] first_bytes [9], input int gap, input logic [7:0] second_bytes [9],
+                                 output logic [7:0] first_seen [9], output logic [7:0] second_seen [9]);
+    int first_tags [9];
+    int second_tags [9];
+    while (ring_lock) @(ring_tick_done);
+    ring_lock = 1'b1;
+    ring_queue_frame(first_bytes, 9, first_tags);
+    ring_queue_idle(gap);
+    ring_queue_frame(second_bytes, 9, second_tags);
+    ring_queue_idle(1);
+    while (!ring_observed.exists(second_tags[8])) @(ring_tick_done);
+    ring_collect(first_tags, 9, first_seen);
+    ring_collect(second_tags, 9, second_seen);
+    host_frame_core_edge = ring_observed_core_edge[first_tags[8]];
+    ring_lock = 1'b0;
+  endtask
+
+  // Core reset as the ring side sees it at the edge that acts on B8, or at the edge edges_ago ring cycles before:
+  // 1 in reset, 0 running, 2 either
+  function automatic int core_reset_view(input int edges_ago = 0);
+    bit high_after;
+    if (edges_ago == 0) high_after = rst_n === 1'b1;
+    else high_after = !core_reset_at_ring[edges_ago-1];
+    if (core_reset_at_ring[edges_ago+:3] == 3'b111) return 1;
+    if (core_reset_at_ring[edges_ago+:7] == 0 && high_after) return 0;
     return 2;
   endfunction
 
+  // Byte of the frame just collected at whose edge the ring side first saw the core reset: -1 before the frame, 9
+  // after its B8. As in core_reset_view, the ring side sees the reset two edges after the edge that samples rst_n low.
+  function automatic int core_reset_first_byte();
+    if (core_reset_at_ring[15:11] != 0) return -1;
+    for (int position = 0; position <= 8; position++) if (core_reset_at_ring[10-position]) return position;
+    return 9;
+  endfunction
+
   function automatic void check_status_common(input logic [7:0] status, input logic [7:0] command, input int reset_view,
                                               input string label);
     if (status[RING_PRESENT] !== 1'b1) fail("ring_dout B8", $sformatf("%s: PRESENT clear in status %h", label, status));
@@ -1606,6 +1660,10 @@
       fail("ring_dout B8", $sformatf("%s: CORE_RESET clear while the core is in reset", label));
     if (reset_view == 0 && status[RING_CORE_RESET] !== 1'b0)
       fail("ring_dout B8", $sformatf("%s: CORE_RESET set with the core running", label));
+    if (status[RING_BUSY] && status[RING_DONE])
+      fail("ring_dout B8", $sformatf("%s: BUSY and DONE together in status %h", label, status));
+    if (status[RING_DONE] && status[RING_REFUSED])
+      fail("ring_dout B8", $sformatf("%s: DONE and REFUSED together in status %h", label, status));
   endfunction
 
   // One status frame; returns the status byte and the data bytes
@@ -1725,6 +1783,7 @@
         return;
       end
       polls++;
+      host_polls = polls;
       if (status[RING_REFUSED]) begin
         if (core_reset_low_time < host_accept_time - 3.0 * ring_period_ns && rst_n === 1'b1)
           fail("ring_dout B8", $sformatf("%s: REFUSED with no core reset since it started", name));
@@ -1783,6 +1842,164 @@
     host_access_state = ACCESS_IDLE;
   endtask
 
+  // A read, then a status, write or read frame gap idle bytes after it, then status frames until the access in
+  // progress ends. B4 to B7 of a frame are the data of one completed read, and its status byte agrees with them.
+  task automatic host_pair(input logic [15:0] address, input logic [7:0] command, input int gap, input logic [31:0] expected,
+                           input string label, output logic [31:0] read_data, output int outcome);
+    logic [7:0] first_bytes [9];
+    logic [7:0] second_bytes [9];
+    logic [7:0] first_seen [9];
+    logic [7:0] second_seen [9];
+    logic [15:0] second_address;
+    logic [31:0] second_data;
+    logic [31:0] previous;
+    logic [31:0] shown;
+    logic [31:0] final_expected;
+    logic [7:0] status;
+    bit completed;
+    string name;
+    name = $sformatf("%s: read %h, then a %s frame %0d idle bytes later", label, address,
+                     (command == COMMAND_STATUS) ? "status" : (command == COMMAND_WRITE) ? "write" : "read", gap);
+    read_data = 32'h0;
+    outcome = OUTCOME_NOT_STARTED;
+    previous = host_last_read;
+    second_address = (command == COMMAND_READ) ? ADDRESS_ID : (command == COMMAND_WRITE) ? ADDRESS_G_OPEN : 16'h0000;
+    second_data = (command == COMMAND_WRITE) ? model_g_open : 32'h0;
+    first_bytes = '{8'h00, COMMAND_READ, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+    second_bytes = '{8'h00, command, second_address[15:8], second_address[7:0], second_data[31:24], second_data[23:16],
+                     second_data[15:8], second_data[7:0], 8'h00};
+    ring_frame_pair(first_bytes, gap, second_bytes, first_seen, second_seen);
+    check_status_common(first_seen[8], COMMAND_READ, core_reset_view(gap + 9), name);
+    if (first_seen[8][RING_ACCEPTED] !== 1'b1) begin
+      fail("ring_dout B8", $sformatf("%s: status %h, expected ACCEPTED with no access in progress", name, first_seen[8]));
+      host_access_state = ACCESS_UNKNOWN;
+      return;
+    end
+    host_access_state = ACCESS_PENDING;
+    host_accept_core_edge = host_frame_core_edge;
+    host_accept_time = $realtime;
+    host_pending_address = address;
+    host_pending_data = 32'h0;
+    host_pending_write = 1'b0;
+    host_pending_flags = 0;
+    final_expected = expected;
+
+    // the second frame against the read's completion
+    status = second_seen[8];
+    shown = {second_seen[4], second_seen[5], second_seen[6], second_seen[7]};
+    check_status_common(status, command, core_reset_view(), name);
+    if (command == COMMAND_STATUS) begin
+      if (status[RING_ACCEPTED] || status[RING_BUSY])
+        fail("ring_dout B8", $sformatf("%s: status frame shows status %h", name, status));
+      completed = status[RING_DONE];
+    end else begin
+      if (status[RING_ACCEPTED] === status[RING_BUSY])
+        fail("ring_dout B8", $sformatf("%s: status %h, expected exactly one of ACCEPTED and BUSY", name, status));
+      if (status[RING_ACCEPTED] && status[RING_DONE])
+        fail("ring_dout B8", $sformatf("%s: accepting frame shows status %h, with DONE set", name, status));
+      completed = status[RING_ACCEPTED];
+    end
+    if (command != COMMAND_WRITE) begin
+      if (shown !== previous && shown !== expected)
+        fail("ring_dout B4-B7", $sformatf("%s: read bytes %h mix the last completed read %h and this read %h", name, shown,
+                                          previous, expected));
+      else if ((shown === expected) != completed)
+        fail("ring_dout B4-B7", $sformatf("%s: status %h with read bytes %h (last completed read %h, this read %h)", name,
+                                          status, shown, previous, expected));
+    end
+    pair_seen[int'(command)][completed]++;
+    if (verbose) note($sformatf("%s: status %h, read bytes %h", name, status, shown));
+
+    // follow whichever access is still in progress to its end
+    if (completed) begin
+      host_last_read = expected;
+      host_last_read_known = 1'b1;
+      host_access_state = ACCESS_IDLE;
+      read_data = expected;
+      outcome = OUTCOME_DONE;
+    end
+    if (completed && command != COMMAND_STATUS) begin
+      host_access_state = ACCESS_PENDING;
+      host_pending_address = second_address;
+      host_pending_data = second_data;
+      host_pending_write = command == COMMAND_WRITE;
+      if (command == COMMAND_WRITE) ring_write_accepted(second_address, second_data);
+      final_expected = BLOCK_ID;
+    end
+    if (host_access_state == ACCESS_PENDING) host_complete(name, read_data, outcome);
+    if (outcome != OUTCOME_DONE) fail("ring_dout B8", $sformatf("%s: the access did not complete (outcome %0d)", name, outcome));
+    else if (!host_pending_write && read_data !== final_expected)
+      fail("ring_dout B4-B7", $sformatf("%s: completed with read bytes %h, expected %h", name, read_data, final_expected));
+  endtask
+
+  // A read, a status frame one idle byte after it, then status frames until the read ends, with a core reset that
+  // the run times against the status frame. A refusal that falls on the edges that act on B4 to B7 waits for the
+  // edge that acts on B8, so that frame shows REFUSED only if the ring side saw the reset by the edge that acts on B3.
+  task automatic host_refusal_pair(input logic [15:0] address, input logic [31:0] expected, input string label,
+                                   output logic [31:0] read_data, output int outcome);
+    logic [7:0] read_bytes [9];
+    logic [7:0] status_bytes [9];
+    logic [7:0] read_seen [9];
+    logic [7:0] status_seen [9];
+    logic [7:0] status;
+    logic [31:0] previous;
+    logic [31:0] shown;
+    int position;
+    string name;
+    name = $sformatf("%s: read %h, then a status frame", label, address);
+    read_data = 32'h0;
+    outcome = OUTCOME_NOT_STARTED;
+    host_polls = 0;
+    previous = host_last_read;
+    read_bytes = '{8'h00, COMMAND_READ, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+    status_bytes = '{8'h00, COMMAND_STATUS, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+    ring_frame_pair(read_bytes, 1, status_bytes, read_seen, status_seen);
+    position = core_reset_first_byte();
+    host_reset_byte = position;
+    host_seen = status_seen;
+    check_status_common(read_seen[8], COMMAND_READ, core_reset_view(10), name);
+    if (read_seen[8][RING_ACCEPTED] !== 1'b1) begin
+      fail("ring_dout B8", $sformatf("%s: status %h, expected ACCEPTED with no access in progress", name, read_seen[8]));
+      host_access_state = ACCESS_UNKNOWN;
+      return;
+    end
+    // accepted at the edge that acts on the read's B8
+    host_access_state = ACCESS_PENDING;
+    host_accept_core_edge = host_frame_core_edge;
+    host_accept_time = $realtime - 10.0 * ring_period_ns;
+    host_pending_address = address;
+    host_pending_data = 32'h0;
+    host_pending_write = 1'b0;
+    host_pending_flags = 0;
+
+    // the status frame against the edge at which the ring side first saw the reset
+    status = status_seen[8];
+    shown = {status_seen[4], status_seen[5], status_seen[6], status_seen[7]};
+    check_status_common(status, COMMAND_STATUS, core_reset_view(), name);
+    if (status[RING_ACCEPTED] || status[RING_BUSY])
+      fail("ring_dout B8", $sformatf("%s: status frame shows status %h", name, status));
+    if (status[RING_REFUSED] && position > 3)
+      fail("ring_dout B8", $sformatf("%s: status %h shows REFUSED, but the ring side first saw the core reset %s", name,
+                                     status, (position > 8) ? "after B8" : $sformatf("at the edge that acts on B%0d", position)));
+    if (shown !== (status[RING_DONE] ? expected : previous))
+      fail("ring_dout B4-B7", $sformatf("%s: status %h with read bytes %h (last completed read %h, this read %h)", name,
+                                        status, shown, previous, expected));
+    if (verbose) note($sformatf("%s: reset first seen at byte %0d, status %h", name, position, status));
+
+    if (status[RING_REFUSED]) begin
+      outcome = OUTCOME_REFUSED;
+      host_access_state = ACCESS_IDLE;
+    end else if (status[RING_DONE]) begin
+      read_data = shown;
+      host_last_read = shown;
+      host_last_read_known = 1'b1;
+      outcome = OUTCOME_DONE;
+      host_access_state = ACCESS_IDLE;
+    end else begin
+      host_complete(name, read_data, outcome);
+    end
+  endtask
+
   task automatic host_call(input int kind, input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                            input int flags, input string label, input logic [7:0] hop, output logic [31:0] read_data,
                            output int outcome);
@@ -1809,6 +2026,10 @@
                                     host_result_data, host_result_outcome);
         REQUEST_COMPLETE: host_complete(request.label, host_result_data, host_result_outcome);
         REQUEST_SYNC: host_sync(request.label);
+        REQUEST_PAIR: host_pair(request.address, request.command, request.flags, request.data, request.label,
+                                host_result_data, host_result_outcome);
+        REQUEST_REFUSAL: host_refusal_pair(request.address, request.data, request.label, host_result_data,
+                                           host_result_outcome);
         default: begin
           frame_bytes = '{request.hop, request.command, request.address[15:8], request.address[7:0], request.data[31:24],
                           request.data[23:16], request.data[15:8], request.data[7:0], 8'h00};
@@ -1835,6 +2056,18 @@
     host_call(REQUEST_SYNC, 8'h00, 16'h0, 32'h0, 0, label, 8'h00, ignored, outcome);
   endtask
 
+  task automatic ring_pair(input logic [15:0] address, input logic [7:0] command, input int gap, input logic [31:0] expected,
+                           input string label);
+    logic [31:0] ignored;
+    int outcome;
+    host_call(REQUEST_PAIR, command, address, expected, gap, label, 8'h00, ignored, outcome);
+  endtask
+
+  task automatic ring_refusal_pair(input logic [15:0] address, input logic [31:0] expected, input string label,
+                                  output logic [31:0] read_data, output int outcome);
+    host_call(REQUEST_REFUSAL, COMMAND_READ, address, expected, 0, label, 8'h00, read_data, outcome);
+  endtask
+
   task automatic ring_write(input logic [15:0] address, input logic [31:0] data, input int flags = FLAG_PROMPT,
                             input string label = "");
     logic [31:0] ignored;
@@ -2660,15 +2893,54 @@
     seen = host_seen;
   endtask
 
+  function automatic bit differs_in_every_byte(input logic [31:0] first, input logic [31:0] second);
+    for (int index = 0; index < 4; index++) if (first[8*index+:8] === second[8*index+:8]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // A read that waits for a full-rate step's lane reads, or for the contact entries of closes of every breaker, and a
+  // second frame gap idle bytes behind it. The strobe or the closes come delta clk edges after the read's B8.
+  task automatic frame_state_trial(input bit history, input logic [7:0] command, input int gap, input int delta,
+                                   input logic [15:0] addresses [2], input logic [63:0] values [2], inout int last_strobe);
+    int ahead;
+    int event_edge;
+    int choice;
+    choice = differs_in_every_byte(values[0][31:0], host_last_read) ? 0 : 1;
+    if (!host_last_read_known || !differs_in_every_byte(values[choice][31:0], host_last_read))
+      fail("bench", $sformatf("frame state: last read %h is too close to both test words", host_last_read));
+    @(ring_tick_done);
+    ahead = 0;
+    while (predicted_b8_core_edge(ahead) + delta < tick + 4
+           || (!history && predicted_b8_core_edge(ahead) + delta < last_strobe + 130)) ahead++;
+    event_edge = predicted_b8_core_edge(ahead) + delta;
+    if (history) begin
+      schedule_relay(event_edge, 16'h0000, 16'hFFFF);
+      schedule_relay(event_edge + 4, 16'h0000, 16'h0000);
+    end else begin
+      schedule_strobe(event_edge);
+      void'(schedule_step_words(event_edge + 3, {POLES{1'b1}}));
+      last_strobe = event_edge;
+    end
+    if (ahead > 0) wait_ring_ticks(ahead);
+    ring_pair(addresses[choice], command, gap, values[choice][31:0],
+              $sformatf("frame state, %s %0d clk edges from B8", history ? "closes" : "strobe", delta));
+    if (host_accept_core_edge != event_edge - delta)
+      fail("bench", $sformatf("frame state: B8 at clk edge %0d, predicted %0d", host_accept_core_edge, event_edge - delta));
+  endtask
+
   task automatic test_ring();
     logic [31:0] value;
     logic [63:0] wide;
     logic [7:0] seen [9];
     logic [15:0] bases [$];
     logic [15:0] unmapped [$];
+    logic [15:0] trial_addresses [2];
+    logic [63:0] trial_values [2];
+    logic [7:0] trial_commands [3];
     int entries [3];
     int outcome;
     int first;
+    int last_strobe;
 
     // reset values
     check_register(ADDRESS_ID, BLOCK_ID, 32'hFFFFFFFF, "ring reset value");
@@ -2875,6 +3147,50 @@
     for (int pole = 0; pole < pole_count; pole++)
       ring_write(ADDRESS_POLE_G + 16'(2 * pole + 1), 32'h00000010, FLAG_PROMPT, "ring pole decode");
     for (int pole = 0; pole < pole_count; pole++) check_pole(pole, "ring pole decode");
+
+    // One state per frame. A contact history read waits while the recorder writes the entries of closes of every
+    // breaker, and a parameter read waits while a full-rate step reads the lane's parameters. A second frame follows
+    // 1 to 3 idle bytes behind, and the closes or the strobe move against the read's B8 so that the read completes at
+    // every byte of the second frame. The test words differ in every byte from each other and from ID.
+    foreach (pair_seen[command]) begin
+      pair_seen[command][0] = 0;
+      pair_seen[command][1] = 0;
+    end
+    trial_commands = '{COMMAND_STATUS, COMMAND_READ, COMMAND_WRITE};
+    last_strobe = tick;
+
+    // contact history reads behind the recorder, from two entries behind the read pointer
+    trial_addresses[0] = ADDRESS_CONTACT_HISTORY + 16'((contact_rptr_model + 254) % 256);
+    trial_addresses[1] = ADDRESS_CONTACT_HISTORY + 16'((contact_rptr_model + 255) % 256);
+    trial_values = '{64'h0000002A_1E2D3C4B, 64'h0000002B_E1D2C3B4};
+    foreach (trial_addresses[index]) memory_write(trial_addresses[index], trial_values[index], 0, "frame state");
+    for (int delta = -16; delta <= 10; delta += 2)
+      frame_state_trial(1'b1, COMMAND_STATUS, 1, delta, trial_addresses, trial_values, last_strobe);
+    wait_quiet(5);
+    count_contact_history("frame state");
+
+    // parameter reads behind full-rate steps, from entries 0x60 and 0x61, which belong to no pole
+    for (int pole = 0; pole < pole_count; pole++) begin
+      stimulus_voltage[pole] = real_to_float(200.0 + pole);
+      stimulus_resistance[pole] = real_to_float(2.0);
+    end
+    trial_addresses = '{ADDRESS_PARAMETERS + 16'h0160, ADDRESS_PARAMETERS + 16'h0161};
+    trial_values = '{64'h3C75C28F_3A81A559, 64'hC38A3D70_C57E5AA6};
+    foreach (trial_addresses[index]) memory_write(trial_addresses[index], trial_values[index], 0, "frame state");
+
+    // a write frame carries no read bytes, so one gap covers its status byte
+    foreach (trial_commands[command])
+      for (int gap = 1; gap <= ((trial_commands[command] == COMMAND_WRITE) ? 1 : 3); gap++)
+        for (int delta = -58; delta <= -10; delta += 3)
+          frame_state_trial(1'b0, trial_commands[command], gap, delta, trial_addresses, trial_values, last_strobe);
+    wait_quiet(5);
+    note($sformatf("frames behind a waiting read, before and after its completion: status %0d and %0d, read %0d and %0d, write %0d and %0d",
+                   pair_seen[COMMAND_STATUS][0], pair_seen[COMMAND_STATUS][1], pair_seen[COMMAND_READ][0],
+                   pair_seen[COMMAND_READ][1], pair_seen[COMMAND_WRITE][0], pair_seen[COMMAND_WRITE][1]));
+    foreach (pair_seen[command])
+      if (pair_seen[command][0] == 0 || pair_seen[command][1] == 0)
+        fail("bench", $sformatf("frame state: frames of command %0d never fell on both sides of a completion", command));
+    check_counters("frame state");
   endtask
 
   // ==========================================================================
@@ -2985,9 +3301,79 @@
     event_known[entry] = 1'b1;
   endtask
 
+  // A read of a parameter entry that waits while a full-rate step reads the lane's parameters, and a core reset that
+  // the ring side first sees at the given byte of the status frame one idle byte behind the read (-1 in that idle
+  // byte, 9 to 11 in the idle bytes after B8). The lane reads run from the first clk edge after the edge that acts
+  // on the read's B8, so the read is still waiting if the core enters reset by the last of them.
+  task automatic refusal_trial(input int position, input real phase, input logic [15:0] addresses [2],
+                               input logic [63:0] values [2]);
+    int choice;
+    int start_tick;
+    int predicted_b8;
+    int reads_first;
+    int reads_last;
+    int release_edge;
+    int reset_edge;
+    bit waiting;
+    logic [31:0] expected;
+    logic [31:0] read_data;
+    int outcome;
+    string label;
+    string token;
+    choice = differs_in_every_byte(values[0][31:0], host_last_read) ? 0 : 1;
+    if (!host_last_read_known || !differs_in_every_byte(values[choice][31:0], host_last_read))
+      fail("bench", $sformatf("refusal: last read %h is too close to both test words", host_last_read));
+    expected = values[choice][31:0];
+    label = $sformatf("core reset seen at status byte %0d, phase %0.2f", position, phase);
+
+    @(ring_tick_done);
+    start_tick = ring_tick;
+    predicted_b8 = predicted_b8_core_edge(0);
+    reads_first = predicted_b8_core_edge(1) + 1;
+    reads_last = schedule_step_words(reads_first - 20, {POLES{1'b1}}) + 20;
+    fork
+      ring_refusal_pair(addresses[choice], expected, label, read_data, outcome);
+      begin
+        // rst_n falls phase ring cycles after ring edge start_tick + 10 + position, and the next edge samples it
+        while (ring_tick < start_tick + 9 + position) @(ring_tick_done);
+        #((0.5 + phase) * ring_period_ns);
+        set_core_reset(1'b0);
+        release_edge = tick + 51;
+        while (!model_in_reset) @(core_tick_done);
+        reset_edge = tick;
+        core_reset_with_first_access(release_edge);
+      end
+    join
+    waiting = reset_edge <= reads_last;
+
+    if (host_accept_core_edge != predicted_b8)
+      fail("bench", $sformatf("refusal: B8 at clk edge %0d, predicted %0d", host_accept_core_edge, predicted_b8));
+    if (host_reset_byte != ((position > 8) ? 9 : position))
+      fail("bench", $sformatf("%s: the ring side first saw the core reset at byte %0d", label, host_reset_byte));
+    if (waiting && outcome != OUTCOME_REFUSED)
+      fail("ring_dout B8", $sformatf("%s: a read still waiting when the core entered reset ended with outcome %0d, not REFUSED",
+                                     label, outcome));
+    if (waiting && position >= 4 && position <= 7 && host_polls > 1)
+      fail("ring_dout B8", $sformatf("%s: the read ended at status frame %0d after the frame, not the next one", label,
+                                     host_polls));
+    if (outcome == OUTCOME_DONE && read_data !== expected)
+      fail("ring_dout B4-B7", $sformatf("%s: completed with read bytes %h, expected %h", label, read_data, expected));
+
+    // summary by position
+    token = $sformatf(" %h", host_seen[8]);
+    if (outcome == OUTCOME_REFUSED) token = {token, "R"};
+    if (outcome == OUTCOME_DONE) token = {token, "D"};
+    if (waiting) token = {token, "w"};
+    refusal_statuses[position+1] = {refusal_statuses[position+1], token};
+    if (waiting) refusal_waiting[position+1]++;
+  endtask
+
   task automatic test_reset_core();
     int first;
     int assert_edge;
+    logic [15:0] trial_addresses [2];
+    logic [63:0] trial_values [2];
+    string summary;
     reset_setup();
     ready_percent = 70;
     reset_traffic(6, 200, first);
@@ -3018,6 +3404,36 @@
     for (int entry = 100; entry <= 113; entry++) write_event(entry, 0, 0, entry % 64);
     for (int offset = -3; offset <= 9; offset++) core_reset_in_transfer(offset, 100 + offset + 3);
 
+    // A core reset that the ring side first sees at each byte of a status frame right behind a waiting read, and at
+    // the idle bytes around it. A read still waiting in the core ends REFUSED, and that frame shows REFUSED only if
+    // the ring side saw the reset by the edge that acts on B3.
+    for (int pole = 0; pole < pole_count; pole++) begin
+      stimulus_voltage[pole] = real_to_float(200.0 + pole);
+      stimulus_resistance[pole] = real_to_float(2.0);
+    end
+    trial_addresses = '{ADDRESS_PARAMETERS + 16'h0160, ADDRESS_PARAMETERS + 16'h0161};
+    trial_values = '{64'h3C75C28F_3A81A559, 64'hC38A3D70_C57E5AA6};
+    foreach (trial_addresses[index]) memory_write(trial_addresses[index], trial_values[index], 0, "refusal");
+    check_register(ADDRESS_ID, BLOCK_ID, 32'hFFFFFFFF, "refusal");
+    foreach (refusal_statuses[index]) begin
+      refusal_statuses[index] = "";
+      refusal_waiting[index] = 0;
+    end
+    for (int position = -1; position <= 11; position++) begin
+      refusal_trial(position, 0.25, trial_addresses, trial_values);
+      refusal_trial(position, 0.75, trial_addresses, trial_values);
+    end
+    summary = {"status bytes by the byte at which the ring side first saw the core reset, 9 to 11 after B8 ",
+               "(R refused, D done, w waiting at the reset):"};
+    foreach (refusal_statuses[index]) summary = {summary, $sformatf(" %0d:%s", index - 1, refusal_statuses[index])};
+    note(summary);
+    for (int position = 4; position <= 7; position++)
+      if (refusal_waiting[position+1] == 0)
+        fail("bench", $sformatf("refusal: no read was still waiting in the core for a reset first seen at B%0d", position));
+    wait_quiet(20);
+    check_core_reset_state("after the refusal sweep");
+    check_contact_history("after the refusal sweep");
+
     // normal operation afterwards
     reset_setup();
     ready_percent = 100;
@@ -4035,7 +4451,7 @@
     ring_tick = 0;
     reset_samples = 4'b1111;
     ring_reset_samples = 4'b1111;
-    core_reset_at_ring = 8'h00;
+    core_reset_at_ring = '0;
     core_reset_low_time = 0.0;
     model_in_reset = 1'b0;
     ready_percent = 100;
@@ -4237,6 +4653,9 @@
     end
   end
 
+  // The host has its own process too, which keeps its code out of the main one
+  initial host_process();
+
   task automatic run_selected_test();
     test_known = 0;
     if (test_name == "workload") test_known = 1'b1;
@@ -4265,7 +4684,6 @@
     fork
       core_clock();
       ring_clock();
-      host_process();
     join_none
     fork
       begin
