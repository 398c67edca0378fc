diff -ru a/rtl/ring_frame_port.sv b/rtl/ring_frame_port.sv
--- a/rtl/ring_frame_port.sv
+++ b/rtl/ring_frame_port.sv
@@ -43,6 +43,7 @@
   logic        last_byte;
   logic        start;
   logic        busy;
+  logic        hold_outcome;
   logic        done;
   logic        refused;
   logic        bad_address;
@@ -136,6 +137,11 @@
   assign start = last_byte && access_command && handshake_idle && core_ready;
   assign busy = access_command && !handshake_idle;
 
+  // Outcome hold
+  // The acknowledge and a refusal are taken only outside B4 to B7 of a frame
+  // to this slave, so that its read bytes and status byte show one state.
+  assign hold_outcome = frame_byte && target && (byte_index >= 4'd4) && (byte_index <= 4'd7);
+
   // Request and outcome
   always_ff @(posedge ring_clk or negedge ring_reset_n) begin
     if (!ring_reset_n) begin
@@ -148,11 +154,11 @@
       done <= 1'b0;
       refused <= 1'b0;
       bad_address <= 1'b0;
-    end else if (request && acknowledge) begin
+    end else if (request && acknowledge && !hold_outcome) begin
       request <= 1'b0;
       done <= 1'b1;
       bad_address <= response_bad;
-    end else if (request && !core_ready) begin
+    end else if (request && !core_ready && !hold_outcome) begin
       request <= 1'b0;
       refused <= 1'b1;
     end
@@ -185,7 +191,7 @@
 
   clock_gate u_gate_read_data (
     .clk        (ring_clk),
-    .enable     ((request && acknowledge && request_read) || !gate_reset_n),
+    .enable     ((request && acknowledge && request_read && !hold_outcome) || !gate_reset_n),
     .test_enable(scan_en),
     .gated_clk  (read_data_clock)
   );
