diff -ruN a/rtl/iolite_svd.sv b/rtl/iolite_svd.sv
--- a/rtl/iolite_svd.sv	2026-12-23 00:29:04.070166607 +0000
+++ b/rtl/iolite_svd.sv	2026-12-23 00:29:04.217009013 +0000
@@ -102,6 +102,7 @@
   logic                control_pending;
   logic                reinit_active;
   logic [7:0]          status;
+  logic                held_off;
 
   // resets
   svd_reset_sync #(
@@ -148,7 +149,8 @@
     .full(buffer_full),
     .buffer_groups(buffer_groups),
     .buffer_state(buffer_state),
-    .dropped(dropped)
+    .dropped(dropped),
+    .held_off(held_off)
   );
 
   // symbol sequence
@@ -297,7 +299,8 @@
     .status(status),
     .reinit_active(reinit_active),
     .symbols(symbols),
-    .dropped(dropped)
+    .dropped(dropped),
+    .held_off(held_off)
   );
 
   // chains are stitched after placement
diff -ruN a/rtl/svd_ingress.sv b/rtl/svd_ingress.sv
--- a/rtl/svd_ingress.sv	2026-12-23 00:29:04.070857832 +0000
+++ b/rtl/svd_ingress.sv	2026-12-23 00:29:04.204215185 +0000
@@ -24,7 +24,8 @@
   output logic [1:0]           full,
   output logic [1:0][8:0]      buffer_groups,
   output logic [1:0][1:0]      buffer_state,
-  output logic [31:0]          dropped
+  output logic [31:0]          dropped,
+  output logic                 held_off
 );
 
   logic         accept;
@@ -34,6 +35,7 @@
   logic [1:0]   held;
   logic [1:0]   release_q;
   logic [1:0]   in_update;
+  logic         started;
 
   logic         beat_valid;
   logic         beat_buffer;
@@ -60,6 +62,14 @@
   assign close = accept & in_eos;
   assign held = busy & ~release_q;
 
+  // held-off beats, for STATUS.stalled
+  // started is low up to edge 3 after a reset, so a beat held off while
+  // in_ready has not yet risen counts as waiting for the start, not as a stall.
+  always_ff @(posedge clk) begin
+    started <= ~rst;
+    held_off <= in_valid & ~in_ready & started;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       in_ready <= 1'b0;
diff -ruN a/rtl/svd_reg_file.sv b/rtl/svd_reg_file.sv
--- a/rtl/svd_reg_file.sv	2026-12-23 00:29:04.071153015 +0000
+++ b/rtl/svd_reg_file.sv	2026-12-23 01:17:32.406934127 +0000
@@ -17,7 +17,8 @@
   input  logic [7:0]  status,
   input  logic        reinit_active,
   input  logic [31:0] symbols,
-  input  logic [31:0] dropped
+  input  logic [31:0] dropped,
+  input  logic        held_off
 );
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
@@ -37,6 +38,8 @@
   logic        reinit_q;
   logic [31:0] symbols_q;
   logic [31:0] dropped_q;
+  logic        stalled;
+  logic        stalled_clear;
 
   assign write = access_valid & access_we & ~rst;
 
@@ -80,6 +83,19 @@
     control_wdata <= access_wdata[1:0];
   end
 
+  // stall flag, write one to clear; a held-off beat wins over the clear
+  assign stalled_clear = write && access_addr == ADDR_STATUS && access_wdata[8];
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      stalled <= 1'b0;
+    else
+      stalled <= held_off | (stalled & ~stalled_clear);
+  end
+
+  // a held-off beat is never lost to a clear at the same edge
+  set_wins: assert property (@(posedge clk) disable iff (rst) held_off |=> stalled);
+
   // local copies of the read-only sources
   always_ff @(posedge clk) begin
     status_q <= status;
@@ -94,7 +110,7 @@
       ADDR_CONTROL: access_rdata = {30'd0, reinit_q, run};
       ADDR_GROUPS: access_rdata = {23'd0, groups};
       ADDR_STEP: access_rdata = {29'd0, step};
-      ADDR_STATUS: access_rdata = {24'd0, status_q};
+      ADDR_STATUS: access_rdata = {23'd0, stalled, status_q};
       ADDR_SYMBOLS: access_rdata = symbols_q;
       ADDR_DROPPED: access_rdata = dropped_q;
       default: access_rdata = '0;
