diff -ru a/rtl/homer_ame.sv b/rtl/homer_ame.sv
--- a/rtl/homer_ame.sv
+++ b/rtl/homer_ame.sv
@@ -87,6 +87,7 @@
   logic                arc_lost_pulse;
   logic                pb_dropped_pulse;
   logic                pb_late_pulse;
+  logic                pb_empty_pulse;
 
   logic [31:0]         g_open;
   logic [31:0]         g_ext;
@@ -331,6 +332,7 @@
     .amp_pb_ready       (amp_pb_ready),
     .pb_dropped_pulse   (pb_dropped_pulse),
     .pb_late_pulse      (pb_late_pulse),
+    .pb_empty_pulse     (pb_empty_pulse),
     .cfg_start          (cfg_start[UNIT_PLAYBACK]),
     .cfg_write          (cfg_write),
     .cfg_address        (cfg_address),
@@ -369,6 +371,7 @@
     .arc_lost_pulse     (arc_lost_pulse),
     .pb_dropped_pulse   (pb_dropped_pulse),
     .pb_late_pulse      (pb_late_pulse),
+    .pb_empty_pulse     (pb_empty_pulse),
     .conflict_pulse     (conflict_pulse),
     .g_open             (g_open),
     .g_ext              (g_ext),
diff -ru a/rtl/playback_streamer.sv b/rtl/playback_streamer.sv
--- a/rtl/playback_streamer.sv
+++ b/rtl/playback_streamer.sv
@@ -24,6 +24,7 @@
   input  logic                amp_pb_ready,
   output logic                pb_dropped_pulse,
   output logic                pb_late_pulse,
+  output logic                pb_empty_pulse,
   input  logic                cfg_start,
   input  logic                cfg_write,
   input  logic [15:0]         cfg_address,
@@ -35,7 +36,7 @@
 
   localparam int SAMPLE_WIDTH = 71;
   localparam int PREFETCH_DEPTH = 5;
-  localparam logic [63:0] EMPTY_SAMPLE = {32'h7FC00000, 32'h7FC00000};
+  localparam logic [63:0] EMPTY_SAMPLE = 64'd0;
 
   localparam int LANE_BITS = (LANES > 2) ? 2 : 1;
 
@@ -266,12 +267,15 @@
   // Output registers, loaded when empty or taken. The next sample is chosen
   // from flops ahead of time, so amp_pb_ready, which arrives late from the
   // pin, drives only the load select, the prefetch pop and the counts.
+  // An empty sample carries its flag beside the data through the prefetch
+  // queue, since a real sample can also be all zeros.
   logic        output_load;
   logic        prefetch_pop;
   logic        prefetch_empty;
   logic        prefetch_full;
-  logic [63:0] prefetch_head;
+  logic [64:0] prefetch_head;
   logic [63:0] landed_sample;
+  logic        amp_pb_empty;
 
   assign output_load = !amp_pb_valid || amp_pb_ready;
   assign prefetch_pop = output_load && !prefetch_empty;
@@ -330,12 +334,13 @@
     data_empty <= request_empty;
     landed_empty <= data_empty;
     if (output_load) begin
-      amp_pb_data <= prefetch_head;
+      amp_pb_data <= prefetch_head[63:0];
+      amp_pb_empty <= prefetch_head[64];
     end
   end
 
   flop_fifo #(
-    .WIDTH       (64),
+    .WIDTH       (65),
     .DEPTH       (PREFETCH_DEPTH),
     .INDEX_WIDTH (3)
   ) u_prefetch (
@@ -343,7 +348,7 @@
     .scan_en   (scan_en),
     .rst_n     (rst_n),
     .push      (landed_valid),
-    .push_data (landed_sample),
+    .push_data ({landed_empty, landed_sample}),
     .pop       (prefetch_pop),
     .head_data (prefetch_head),
     .empty     (prefetch_empty),
@@ -490,9 +495,11 @@
     if (!rst_n) begin
       pb_dropped_pulse <= 1'b0;
       pb_late_pulse <= 1'b0;
+      pb_empty_pulse <= 1'b0;
     end else begin
       pb_dropped_pulse <= handover_drop || strobe_drop;
       pb_late_pulse <= merge_late || fifo_overflow != '0;
+      pb_empty_pulse <= amp_pb_valid && amp_pb_ready && amp_pb_empty;
     end
   end
 
diff -ru a/rtl/ring_register_block.sv b/rtl/ring_register_block.sv
--- a/rtl/ring_register_block.sv
+++ b/rtl/ring_register_block.sv
@@ -37,6 +37,7 @@
   input  logic                  arc_lost_pulse,
   input  logic                  pb_dropped_pulse,
   input  logic                  pb_late_pulse,
+  input  logic                  pb_empty_pulse,
   input  logic                  conflict_pulse,
 
   output logic [31:0]           g_open,
@@ -45,6 +46,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h484D4541;
+  localparam logic [7:0]  REVISION = 8'h01;
   localparam logic [31:0] G_OPEN_RESET = 32'h3A83126F;
   localparam logic [31:0] G_EXT_RESET = 32'h358637BD;
   localparam logic [31:0] G_MIN_RESET = 32'h0DA24260;
@@ -96,9 +98,9 @@
   logic                  own_write;
   logic [31:0]           own_read_data;
 
-  logic [7:0]            status_bits;
-  logic [7:0]            status_set;
-  logic [7:0]            status_clear;
+  logic [8:0]            status_bits;
+  logic [8:0]            status_set;
+  logic [8:0]            status_clear;
   logic [31:0]           wdata_hi;
   logic [31:0]           rdata_hi;
   logic [15:0]           bad_pole_count;
@@ -110,6 +112,7 @@
   logic                  arc_lost_seen;
   logic                  pb_dropped_seen;
   logic                  pb_late_seen;
+  logic                  pb_empty_seen;
   logic                  conflict_seen;
   logic [1:0]            bad_pole_increment;
   logic [1:0]            hazard_increment;
@@ -259,8 +262,8 @@
   always_comb begin
     case (access_address[3:0])
       ADDRESS_ID: own_read_data = ID_VALUE;
-      ADDRESS_CONFIG: own_read_data = 32'(LANES);
-      ADDRESS_STATUS: own_read_data = {24'd0, status_bits};
+      ADDRESS_CONFIG: own_read_data = {16'd0, REVISION, 8'(LANES)};
+      ADDRESS_STATUS: own_read_data = {23'd0, status_bits};
       ADDRESS_WDATA_HI: own_read_data = wdata_hi;
       ADDRESS_RDATA_HI: own_read_data = rdata_hi;
       ADDRESS_G_OPEN: own_read_data = g_open;
@@ -377,6 +380,7 @@
       arc_lost_seen <= 1'b0;
       pb_dropped_seen <= 1'b0;
       pb_late_seen <= 1'b0;
+      pb_empty_seen <= 1'b0;
       conflict_seen <= 1'b0;
     end else begin
       bad_pole_seen <= bad_pole_pulse;
@@ -386,12 +390,14 @@
       arc_lost_seen <= arc_lost_pulse;
       pb_dropped_seen <= pb_dropped_pulse;
       pb_late_seen <= pb_late_pulse;
+      pb_empty_seen <= pb_empty_pulse;
       conflict_seen <= conflict_pulse;
     end
   end
 
   // Sticky status, a new event wins over a clear in the same cycle
   assign status_set = {
+    pb_empty_seen,
     conflict_seen,
     pb_late_seen,
     pb_dropped_seen,
@@ -401,11 +407,11 @@
     |hazard_seen,
     |bad_pole_seen
   };
-  assign status_clear = (own_write && (access_address[3:0] == ADDRESS_STATUS)) ? access_data[7:0] : 8'd0;
+  assign status_clear = (own_write && (access_address[3:0] == ADDRESS_STATUS)) ? access_data[8:0] : 9'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status_bits <= 8'd0;
+      status_bits <= 9'd0;
     end else begin
       status_bits <= (status_bits & ~status_clear) | status_set;
     end
diff -ru a/rtl/ring_slave.sv b/rtl/ring_slave.sv
--- a/rtl/ring_slave.sv
+++ b/rtl/ring_slave.sv
@@ -36,6 +36,7 @@
   input  logic                  arc_lost_pulse,
   input  logic                  pb_dropped_pulse,
   input  logic                  pb_late_pulse,
+  input  logic                  pb_empty_pulse,
   input  logic                  conflict_pulse,
 
   output logic [31:0]           g_open,
@@ -146,6 +147,7 @@
     .arc_lost_pulse     (arc_lost_pulse),
     .pb_dropped_pulse   (pb_dropped_pulse),
     .pb_late_pulse      (pb_late_pulse),
+    .pb_empty_pulse     (pb_empty_pulse),
     .conflict_pulse     (conflict_pulse),
     .g_open             (g_open),
     .g_ext              (g_ext),
