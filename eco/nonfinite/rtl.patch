--- a/rtl/tdr_cfg_port.sv
+++ b/rtl/tdr_cfg_port.sv
@@ -11,7 +11,7 @@
   input  logic        cfg_req,
   output logic        cfg_ack,
   input  logic        cfg_write,
-  // Address bits 1:0 and write-data bits above 6 are ignored
+  // Address bits 1:0 and write-data bits above 7 are ignored
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [7:0]  cfg_addr,
   input  logic [31:0] cfg_wdata,
@@ -21,7 +21,7 @@
   output logic        req,
   output logic        field_write,
   output logic [5:0]  field_addr,
-  output logic [6:0]  field_wdata,
+  output logic [7:0]  field_wdata,
   input  logic        core_ack,
   input  logic [31:0] core_rdata
 );
@@ -78,7 +78,7 @@
     if (start) begin
       field_write <= cfg_write;
       field_addr <= cfg_addr[7:2];
-      field_wdata <= cfg_wdata[6:0];
+      field_wdata <= cfg_wdata[7:0];
     end
   end
 
--- a/rtl/tdr_ctrl.sv
+++ b/rtl/tdr_ctrl.sv
@@ -107,13 +107,14 @@
   logic                 cw_fence_back;
   logic                 ccw_fence_back;
   logic                 tile_error;
+  logic                 nonfinite_error;
   logic                 sent_cw;
   logic                 sent_ccw;
 
   logic                 cfg_req_held;
   logic                 field_write;
   logic [5:0]           field_addr;
-  logic [6:0]           field_wdata;
+  logic [7:0]           field_wdata;
   logic                 core_ack;
   logic [31:0]          core_rdata;
 
@@ -278,7 +279,8 @@
     .gb_drain_data(gb_drain_data),
     .gb_drain_tag(gb_drain_tag),
     .drain_done(drain_done),
-    .drain_slot(drain_slot)
+    .drain_slot(drain_slot),
+    .nonfinite(nonfinite_error)
   );
 
   assign sts_out_held = '1;
@@ -304,6 +306,7 @@
     .sink_cw_error(sink_cw_error),
     .sink_ccw_error(sink_ccw_error),
     .tile_error(tile_error),
+    .nonfinite_error(nonfinite_error),
     .sent_cw(sent_cw),
     .sent_ccw(sent_ccw),
     .drain_done(drain_done)
--- a/rtl/tdr_drain_buffer.sv
+++ b/rtl/tdr_drain_buffer.sv
@@ -1,7 +1,8 @@
 // Drain buffer. A return flit arriving from the last stop is written into its
 // slot's own place, and the slot number joins a queue that keeps arrival order.
 // The head of that queue is read into the registered global-buffer port, one
-// flit a cycle, and the transfer there frees the slot.
+// flit a cycle, and the transfer there frees the slot. An arrived flit with an
+// infinity or a NaN in any lane is flagged to the sticky error register.
 module tdr_drain_buffer #(
   parameter int ACC_DEPTH = tdr_pkg::ACC_DEPTH
 ) (
@@ -21,7 +22,9 @@
   output logic [7:0]           gb_drain_tag,
 
   output logic                 drain_done,
-  output logic [3:0]           drain_slot
+  output logic [3:0]           drain_slot,
+
+  output logic                 nonfinite
 );
 
   localparam int PTR_BITS = $clog2(ACC_DEPTH);
@@ -41,6 +44,7 @@
   logic [3:0]           head_slot;
   logic [127:0]         head_data;
   logic [15:0]          parity16;
+  logic [3:0]           lane_nonfinite;
 
   // Return flit from the last stop
   always_ff @(posedge clk) begin
@@ -56,6 +60,13 @@
     arrived_data <= ret_in_data;
   end
 
+  // Non-finite lanes
+  for (genvar l = 0; l < 4; l++) begin : g_lane
+    assign lane_nonfinite[l] = (arrived_data[32*l+23 +: 8] == 8'hFF);
+  end
+
+  assign nonfinite = arrived & (|lane_nonfinite);
+
   // Places, one per slot
   for (genvar p = 0; p < ACC_DEPTH; p++) begin : g_place
     logic         gated_clk;
--- a/rtl/tdr_reg_file.sv
+++ b/rtl/tdr_reg_file.sv
@@ -11,7 +11,7 @@
   input  logic                 req_async,
   input  logic                 field_write,
   input  logic [5:0]           field_addr,
-  input  logic [6:0]           field_wdata,
+  input  logic [7:0]           field_wdata,
   output logic                 ack,
   output logic [31:0]          rdata,
 
@@ -23,6 +23,7 @@
   input  logic                 sink_cw_error,
   input  logic                 sink_ccw_error,
   input  logic                 tile_error,
+  input  logic                 nonfinite_error,
   input  logic                 sent_cw,
   input  logic                 sent_ccw,
   input  logic                 drain_done
@@ -41,11 +42,11 @@
   logic        sampled;
   logic        access_write;
   logic [5:0]  access_addr;
-  logic [6:0]  access_wdata;
+  logic [7:0]  access_wdata;
   logic [31:0] read_value;
   logic        write;
-  logic [6:0]  error;
-  logic [6:0]  new_error;
+  logic [7:0]  error;
+  logic [7:0]  new_error;
   logic [31:0] op_count;
   logic [31:0] drain_count;
   logic        drained;
@@ -86,7 +87,7 @@
       ADDR_STATUS: read_value = {27'd0, occupancy};
       ADDR_SLOT_OPEN: read_value = 32'(slot_open);
       ADDR_SLOT_RESERVED: read_value = 32'(slot_reserved);
-      ADDR_ERROR: read_value = {25'd0, error};
+      ADDR_ERROR: read_value = {24'd0, error};
       ADDR_OP_COUNT: read_value = op_count;
       ADDR_DRAIN_COUNT: read_value = drain_count;
       ADDR_PARAMS: read_value = {8'd0, 8'(tdr_pkg::DESC_DEPTH), 8'(ACC_DEPTH), 8'(tdr_pkg::STOPS)};
@@ -113,7 +114,7 @@
 
   // Sticky errors
   // A new error wins over a clear in the same cycle.
-  assign new_error = {tile_error, sink_ccw_error, sink_cw_error, desc_error};
+  assign new_error = {nonfinite_error, tile_error, sink_ccw_error, sink_cw_error, desc_error};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
