diff -ruN a/rtl/tsp.sv b/rtl/tsp.sv
--- a/rtl/tsp.sv	2026-12-27 08:15:24.197479407 +0000
+++ b/rtl/tsp.sv	2026-12-27 08:15:24.396012103 +0000
@@ -292,6 +292,7 @@
     .clk             (clk_core),
     .rst_n           (rst_n_sync),
     .scan_en         (scan_en),
+    .afe_valid       (afe_valid),
     .pin_transfer    (pin_transfer),
     .pin_cfg         (pin_cfg),
     .pin_data        (pin_data),
diff -ruN a/rtl/tsp_config.sv b/rtl/tsp_config.sv
--- a/rtl/tsp_config.sv	2026-12-27 08:15:24.197779602 +0000
+++ b/rtl/tsp_config.sv	2026-12-27 08:28:12.178871903 +0000
@@ -10,6 +10,7 @@
   input  logic                     scan_en,
 
   // West link
+  input  logic                     afe_valid,
   input  logic                     pin_transfer,
   input  logic                     pin_cfg,
   input  logic [95:0]              pin_data,
@@ -77,6 +78,9 @@
   logic [REVISION_WIDTH-1:0] revision;
   logic [3:0]                status_sticky;
   logic                      row_clipped_sticky;
+  logic                      queue_stall_cause;
+  logic                      queue_stall;
+  logic                      queue_stall_sticky;
   logic [15:0]               dropped_beats;
   logic [3:0]                status_events;
 
@@ -185,6 +189,27 @@
     end
   end
 
+  // STATUS.QUEUE_STALL. queue_hold keeps afe_ready low in the next cycle,
+  // so its registered copy is the queue cause of that cycle. The copy needs
+  // no reset, because queue_hold is low throughout reset and the reset
+  // synchronizer holds the block in reset for two edges after rst_core_n
+  // rises, which clear it.
+  always_ff @(posedge clk) begin
+    queue_stall_cause <= queue_hold;
+  end
+
+  assign queue_stall = afe_valid & queue_stall_cause;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      queue_stall_sticky <= 1'b0;
+    end else if (write_status) begin
+      queue_stall_sticky <= (queue_stall_sticky & ~register_data[STATUS_QUEUE_STALL]) | queue_stall;
+    end else begin
+      queue_stall_sticky <= queue_stall_sticky | queue_stall;
+    end
+  end
+
   // Drive phase registers, gated by their writes. The gates also open in
   // reset, as a simulation that starts with the reset already low sees no
   // falling edge and needs a clock to clear them.
@@ -266,7 +291,8 @@
         REG_BURST_LENGTH: register_value = REGISTER_WIDTH'(burst_length);
         REG_NCO_START: register_value = REGISTER_WIDTH'(nco_start_phase);
         REG_NCO_STEP: register_value = REGISTER_WIDTH'(nco_step);
-        REG_STATUS: register_value = REGISTER_WIDTH'({row_clipped_sticky, burst_open, status_sticky});
+        REG_STATUS: register_value = REGISTER_WIDTH'({queue_stall_sticky, row_clipped_sticky, burst_open,
+                                                       status_sticky});
         REG_DROPPED_BEATS: register_value = REGISTER_WIDTH'(dropped_beats);
         default: register_value = '0;
       endcase
diff -ruN a/rtl/tsp_pkg.sv b/rtl/tsp_pkg.sv
--- a/rtl/tsp_pkg.sv	2026-12-27 08:15:24.198104445 +0000
+++ b/rtl/tsp_pkg.sv	2026-12-27 08:16:58.431668850 +0000
@@ -81,7 +81,7 @@
   // testbench reads; a revision step changes the two together.
   localparam logic [23:0] ID_BLOCK = 24'h54_5350;
   localparam int REVISION_WIDTH = 8;
-  localparam logic [REVISION_WIDTH-1:0] REVISION = 8'h17;
+  localparam logic [REVISION_WIDTH-1:0] REVISION = 8'h18;
   localparam logic [10:0] BURST_LENGTH_RESET = 11'd256;
   localparam int MIN_BURST = 64;
   localparam int MAX_BURST = 1024;
@@ -92,6 +92,7 @@
   localparam int STATUS_ROW_REJECTED = 2;
   localparam int STATUS_BAD_PACKET = 3;
   localparam int STATUS_ROW_CLIPPED = 5;
+  localparam int STATUS_QUEUE_STALL = 6;
 
   // Request queue
   localparam int QUEUE_DEPTH = 4;
diff -ruN a/model/revision.hex b/model/revision.hex
--- a/model/revision.hex	2026-12-27 08:15:24.198503428 +0000
+++ b/model/revision.hex	2026-12-27 08:16:58.438016158 +0000
@@ -1,4 +1,4 @@
 // ID.REVISION of these sources (specification, Revision field): the one
 // definition that the model and the testbench read. A revision step changes
 // this value and the RTL package's REVISION, and nothing in tb/ or tests/.
-17
+18
