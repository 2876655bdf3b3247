diff -ru a/rtl/axi_regs.sv b/rtl/axi_regs.sv
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -67,6 +67,7 @@
   output logic [7:0]                    wt_word,
   output logic [WEIGHT_BITS-1:0]        wt_wdata,
   output logic [4:0]                    wt_rd_index,
+  output logic                          force_request,
   input  logic                          wt_ack_toggle,
   input  logic [31:0]                   wt_rdata,
 
@@ -656,6 +657,12 @@
     end
   end
 
+  // FORCED CANDIDATE
+  // Set for one cycle by a CTRL write with bit 2 at 1, under the same terms as bits 1:0.
+  always_ff @(posedge axi_clk) begin
+    force_request <= write_apply && write_decode.single && write_word == ADDR_CTRL && write_strobe[0] && write_data[2];
+  end
+
   // READ MULTIPLEXER
   always_comb begin
     register_value = '0;
diff -ru a/rtl/kiewa_pkg.sv b/rtl/kiewa_pkg.sv
--- a/rtl/kiewa_pkg.sv
+++ b/rtl/kiewa_pkg.sv
@@ -3,7 +3,7 @@
 
   // BLOCK IDENTITY
   localparam logic [15:0] BLOCK_CODE = 16'h6B74;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h03;
   localparam logic [31:0] IDCODE = 32'h16B7_4001;
 
   // MEMORIES
diff -ru a/rtl/kiewa_trg.sv b/rtl/kiewa_trg.sv
--- a/rtl/kiewa_trg.sv
+++ b/rtl/kiewa_trg.sv
@@ -162,6 +162,7 @@
   logic [7:0]               wt_word;
   logic [WEIGHT_BITS-1:0]   wt_wdata;
   logic [4:0]               wt_rd_index;
+  logic                     force_request;
   logic                     wt_ack_toggle;
   logic [31:0]              wt_rdata;
 
@@ -237,6 +238,7 @@
     .wt_word            (wt_word),
     .wt_wdata           (wt_wdata),
     .wt_rd_index        (wt_rd_index),
+    .force_request      (force_request),
     .wt_ack_toggle      (wt_ack_toggle),
     .wt_rdata           (wt_rdata),
     .scan_en            (scan_en)
@@ -285,6 +287,7 @@
     .cfg_pt_thresh1     (cfg_pt_thresh1),
     .cfg_pt_thresh2     (cfg_pt_thresh2),
     .cfg_score_thresh   (cfg_score_thresh),
+    .force_request      (force_request),
     .st_frozen          (st_frozen),
     .st_busy            (st_busy),
     .st_readout         (st_readout),
diff -ru a/rtl/pretrigger.sv b/rtl/pretrigger.sv
--- a/rtl/pretrigger.sv
+++ b/rtl/pretrigger.sv
@@ -14,6 +14,7 @@
   input  logic [31:0]          cfg_pt_thresh0,
   input  logic [31:0]          cfg_pt_thresh1,
   input  logic [31:0]          cfg_pt_thresh2,
+  input  logic                 force_request,
   output logic                 candidate,
   output logic [2:0]           candidate_pol,
   output logic [TAG_WIDTH-1:0] candidate_tag,
@@ -185,6 +186,9 @@
   end
 
   // STAGE 6 HOLD AND COINCIDENCE
+  // A forced request lasts one axi_clk cycle, which is two core cycles, and takes the first.
+  logic       force_seen;
+  logic       forced;
   logic [3:0] hold_length;
   logic [3:0] hold_count [3];   // cycles still held after this one
   logic [2:0] held;
@@ -195,6 +199,7 @@
   assign hold_length = (cfg_pt_coinc_window == 4'd0) ? 4'd1 : cfg_pt_coinc_window;
   assign need = (cfg_pt_coinc_count == 2'd0) ? 2'd1 : cfg_pt_coinc_count;
   assign rising = enough(held, need) & ~enough(held_before, need);
+  assign forced = force_request & ~force_seen;
 
   always_comb begin
     for (int p = 0; p < 3; p++) begin
@@ -205,6 +210,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       held_before <= '0;
+      force_seen <= 1'b0;
       candidate <= 1'b0;
       candidate_pol <= '0;
       for (int p = 0; p < 3; p++) begin
@@ -212,7 +218,8 @@
       end
     end else begin
       held_before <= held;
-      candidate <= rising;
+      force_seen <= force_request;
+      candidate <= rising | forced;
       candidate_pol <= rising ? held : 3'd0;
       for (int p = 0; p < 3; p++) begin
         if (exceed[p]) begin
diff -ru a/rtl/trace_side.sv b/rtl/trace_side.sv
--- a/rtl/trace_side.sv
+++ b/rtl/trace_side.sv
@@ -28,6 +28,7 @@
   input  logic [31:0]  cfg_pt_thresh1,
   input  logic [31:0]  cfg_pt_thresh2,
   input  logic [23:0]  cfg_score_thresh,
+  input  logic         force_request,     // from axi_clk, high for two cycles
 
   // status
   output logic         st_frozen,
@@ -112,6 +113,7 @@
     .cfg_pt_thresh0      (cfg_pt_thresh0),
     .cfg_pt_thresh1      (cfg_pt_thresh1),
     .cfg_pt_thresh2      (cfg_pt_thresh2),
+    .force_request       (force_request),
     .candidate           (candidate),
     .candidate_pol       (candidate_pol),
     .candidate_tag       (candidate_tag),
