diff --git a/rtl/tsp.sv b/rtl/tsp.sv
index 3855678..2b46da0 100644
--- a/rtl/tsp.sv
+++ b/rtl/tsp.sv
@@ -94,6 +94,9 @@ module tsp
   logic                                row_window;
   logic                                east_reserved;
 
+  // East port
+  logic                                row_clipped;
+
   // Memories
   logic                                config_load_i;
   logic                                config_load_q;
@@ -299,6 +302,7 @@ module tsp
     .burst_abandoned (burst_abandoned),
     .row_rejected    (row_rejected),
     .beat_dropped    (beat_dropped),
+    .row_clipped     (row_clipped),
     .average_enable  (average_enable),
     .burst_length    (burst_length),
     .nco_start_phase (nco_start_phase),
@@ -399,6 +403,10 @@ module tsp
     .read_data    (read_data[MEM_IMAGE])
   );
 
+  // A row word with its clip flag (tag bit 4) is on the east port: it sets
+  // STATUS.ROW_CLIPPED at the end of that cycle
+  assign row_clipped = tp_valid & ~tp_kind & tp_tag[4];
+
   tsp_tx_east u_tx_east (
     .clk            (clk_core),
     .rst_n          (rst_n_sync),
diff --git a/rtl/tsp_config.sv b/rtl/tsp_config.sv
index 7cd0f90..54dc6e1 100644
--- a/rtl/tsp_config.sv
+++ b/rtl/tsp_config.sv
@@ -22,6 +22,7 @@ module tsp_config
   input  logic                     burst_abandoned,
   input  logic                     row_rejected,
   input  logic                     beat_dropped,
+  input  logic                     row_clipped,
 
   // Register values
   output logic                     average_enable,
@@ -75,6 +76,7 @@ module tsp_config
   logic [REGISTER_WIDTH-1:0] register_value;
   logic [REVISION_WIDTH-1:0] revision;
   logic [3:0]                status_sticky;
+  logic                      row_clipped_sticky;
   logic [15:0]               dropped_beats;
   logic [3:0]                status_events;
 
@@ -156,6 +158,7 @@ module tsp_config
       average_enable <= 1'b0;
       burst_length <= BURST_LENGTH_RESET;
       status_sticky <= '0;
+      row_clipped_sticky <= 1'b0;
       dropped_beats <= '0;
     end else begin
       if (write_control) begin
@@ -169,6 +172,11 @@ module tsp_config
       end else begin
         status_sticky <= status_sticky | status_events;
       end
+      if (write_status) begin
+        row_clipped_sticky <= (row_clipped_sticky & ~register_data[STATUS_ROW_CLIPPED]) | row_clipped;
+      end else begin
+        row_clipped_sticky <= row_clipped_sticky | row_clipped;
+      end
       if (write_dropped) begin
         dropped_beats <= '0;
       end else if (beat_dropped && (dropped_beats != 16'hffff)) begin
@@ -258,7 +266,7 @@ module tsp_config
         REG_BURST_LENGTH: register_value = REGISTER_WIDTH'(burst_length);
         REG_NCO_START: register_value = REGISTER_WIDTH'(nco_start_phase);
         REG_NCO_STEP: register_value = REGISTER_WIDTH'(nco_step);
-        REG_STATUS: register_value = REGISTER_WIDTH'({burst_open, status_sticky});
+        REG_STATUS: register_value = REGISTER_WIDTH'({row_clipped_sticky, burst_open, status_sticky});
         REG_DROPPED_BEATS: register_value = REGISTER_WIDTH'(dropped_beats);
         default: register_value = '0;
       endcase
diff --git a/rtl/tsp_pkg.sv b/rtl/tsp_pkg.sv
index a6f9267..82155e7 100644
--- a/rtl/tsp_pkg.sv
+++ b/rtl/tsp_pkg.sv
@@ -78,7 +78,7 @@ package tsp_pkg;
   // metal-only ECO steps the revision (specification, Revision field).
   localparam logic [23:0] ID_BLOCK = 24'h54_5350;
   localparam int REVISION_WIDTH = 8;
-  localparam logic [REVISION_WIDTH-1:0] REVISION = 8'h13;
+  localparam logic [REVISION_WIDTH-1:0] REVISION = 8'h15;
   localparam logic [10:0] BURST_LENGTH_RESET = 11'd256;
   localparam int MIN_BURST = 64;
   localparam int MAX_BURST = 1024;
@@ -88,6 +88,7 @@ package tsp_pkg;
   localparam int STATUS_BURST_ABANDONED = 1;
   localparam int STATUS_ROW_REJECTED = 2;
   localparam int STATUS_BAD_PACKET = 3;
+  localparam int STATUS_ROW_CLIPPED = 5;
 
   // Request queue
   localparam int QUEUE_DEPTH = 4;
