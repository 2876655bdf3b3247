diff -ruN a/rtl/axi_regs.sv b/rtl/axi_regs.sv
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
diff -ruN a/rtl/kiewa_pkg.sv b/rtl/kiewa_pkg.sv
--- a/rtl/kiewa_pkg.sv
+++ b/rtl/kiewa_pkg.sv
@@ -3,7 +3,7 @@
 
   // BLOCK IDENTITY
   localparam logic [15:0] BLOCK_CODE = 16'h6B74;
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h03;
   localparam logic [31:0] IDCODE = 32'h16B7_4001;
 
   // MEMORIES
diff -ruN a/rtl/kiewa_trg.sv b/rtl/kiewa_trg.sv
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
diff -ruN a/rtl/pretrigger.sv b/rtl/pretrigger.sv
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
diff -ruN a/rtl/trace_side.sv b/rtl/trace_side.sv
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
diff -ruN a/tb/kiewa_tb_axi.sv b/tb/kiewa_tb_axi.sv
--- a/tb/kiewa_tb_axi.sv
+++ b/tb/kiewa_tb_axi.sv
@@ -179,6 +179,106 @@
     end
   endtask
 
+  // TWO WRITES BACK TO BACK
+  // The second address and data wait on the bus from the first handshake on, and bready stays
+  // high, so the slave takes a write in every second cycle of aclk.
+  logic [15:0] pair_addr [2];
+  logic [31:0] pair_data [2];
+  logic [3:0]  pair_strb [2];
+  logic [1:0]  pair_resp [2];
+  bit          pair_hold = 1'b0;       // keep bready low for the first response until pair_release
+  bit          pair_release = 1'b0;
+
+  task automatic do_write_pair(output bit done);
+    bit aw_done;
+    bit w_done;
+    bit aw_take;
+    bit w_take;
+    bit b_take;
+    logic [1:0] resp;
+    int sent;
+    int answered;
+    int waited;
+
+    aw_done = 1'b0;
+    w_done = 1'b0;
+    sent = 0;
+    answered = 0;
+    waited = 0;
+    pair_resp[0] = 2'b11;
+    pair_resp[1] = 2'b11;
+    done = 1'b0;
+    tick();
+    forever begin
+      if (aresetn !== 1'b1) begin
+        awvalid = 1'b0;
+        wvalid = 1'b0;
+        bready = 1'b0;
+        return;
+      end
+      if (sent < 2 && !aw_done && !awvalid) begin
+        awaddr = pair_addr[sent];
+        awprot = 3'($urandom);
+        awvalid = 1'b1;
+      end
+      if (sent < 2 && !w_done && !wvalid) begin
+        wdata = pair_data[sent];
+        wstrb = pair_strb[sent];
+        wvalid = 1'b1;
+      end
+      bready = !(pair_hold && answered == 0 && !pair_release);
+
+      @(posedge pre_axi);
+      aw_take = awvalid && (awready === 1'b1);
+      w_take = wvalid && (wready === 1'b1);
+      b_take = bready && (bvalid === 1'b1);
+      resp = bresp;
+      if (b_take && answered >= sent)
+        fail($sformatf("bvalid before write %0d of a pair was accepted", answered));
+      if (b_take)
+        b_time = $realtime + 0.001;
+      if (aw_take)
+        aw_time = $realtime + 0.001;
+      if (w_take)
+        w_time = $realtime + 0.001;
+      tick();
+
+      if (aw_take) begin
+        awvalid = 1'b0;
+        aw_done = 1'b1;
+        aw_count++;
+      end
+      if (w_take) begin
+        wvalid = 1'b0;
+        w_done = 1'b1;
+        w_count++;
+      end
+      if (aw_done && w_done) begin
+        sent++;
+        aw_done = 1'b0;
+        w_done = 1'b0;
+      end
+      if (b_take && answered < 2) begin
+        pair_resp[answered] = resp;
+        answered++;
+      end
+      if (answered == 2 && aresetn === 1'b1) begin
+        bready = 1'b0;
+        done = 1'b1;
+        return;
+      end
+      waited++;
+      if (waited > timeout_cycles) begin
+        fail($sformatf("pair of writes to %h not completed after %0d cycles (%0d sent, %0d answered)",
+                       pair_addr[0], waited, sent, answered));
+        awvalid = 1'b0;
+        wvalid = 1'b0;
+        bready = 1'b0;
+        return;
+      end
+    end
+  endtask
+
   // READ
   task automatic do_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
@@ -262,9 +362,14 @@
   logic [1:0]  read_resp;
   bit          read_done;
 
+  bit          write_two = 1'b0;       // write_go starts do_write_pair
+
   always begin
     wait (write_go);
-    do_write(write_addr, write_data, write_strb, write_resp, write_done);
+    if (write_two)
+      do_write_pair(write_done);
+    else
+      do_write(write_addr, write_data, write_strb, write_resp, write_done);
     write_go = 1'b0;
   end
 
@@ -285,6 +390,24 @@
     done = write_done;
   endtask
 
+  task automatic write_pair(input logic [15:0] addr0, input logic [31:0] data0, input logic [3:0] strb0,
+                            input logic [15:0] addr1, input logic [31:0] data1, input logic [3:0] strb1,
+                            output logic [1:0] resp0, output logic [1:0] resp1, output bit done);
+    pair_addr[0] = addr0;
+    pair_data[0] = data0;
+    pair_strb[0] = strb0;
+    pair_addr[1] = addr1;
+    pair_data[1] = data1;
+    pair_strb[1] = strb1;
+    write_two = 1'b1;
+    write_go = 1'b1;
+    wait (!write_go);
+    write_two = 1'b0;
+    resp0 = pair_resp[0];
+    resp1 = pair_resp[1];
+    done = write_done;
+  endtask
+
   task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                       output bit done);
     read_addr = addr;
diff -ruN a/tb/kiewa_trg_tb.sv b/tb/kiewa_trg_tb.sv
--- a/tb/kiewa_trg_tb.sv
+++ b/tb/kiewa_trg_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [15:0] A_LAST_CYCLES = 16'h005C;
   localparam logic [15:0] A_DESC = 16'h0100;
   localparam logic [15:0] A_WEIGHT = 16'h8000;
-  localparam logic [31:0] ID_VALUE = 32'h6B74_0C01;
+  localparam logic [31:0] ID_VALUE = 32'h6B74_0C03;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -41,6 +41,10 @@
   // trig_flag is launched by the eighth edge after the edge that took the completing pair.
   localparam int TRIGGER_LATENCY = 8;
   localparam int THRU_LATENCY = 3;
+  // A forcing write to CTRL is applied at the rising edge of axi_aclk after its W handshake, and
+  // trig_flag is launched by the third edge of core_clk after that.
+  localparam int FORCE_LATENCY = 5;
+  localparam int FORCE_TO_PAIR = 3;     // the forced candidate joins the pair of edge handshake - 3
 
   // TRACE GEOMETRY
   localparam int RING = 768;
@@ -54,6 +58,7 @@
   localparam int BUSY = 1;
   localparam int STALE = 2;
   localparam int DISABLED = 3;
+  localparam int MBIST = 4;             // the bench's own code, for a candidate while MBIST selects the memories
 
   // window states of the model
   localparam int W_IDLE = 0;
@@ -237,6 +242,7 @@
   bit     clock_hold;                   // stop both clocks low before the next rising edge of axi_aclk
   bit     clocks_stopped;
   longint core_edges;
+  bit     axi_parity;                   // core_edges[0] after each rising edge of axi_aclk
 
   initial begin
     core_clk = 1'b0;
@@ -264,6 +270,8 @@
         core_clk = 1'b1;
         axi_aclk = ~axi_aclk;
         core_edges++;
+        if (axi_aclk)
+          axi_parity = core_edges[0];
         #(period_ns / 2.0);
         core_clk = 1'b0;
       end
@@ -344,6 +352,13 @@
   longint      cand_cycle [$];           // every candidate of the run, for the case comparison
   int          cand_outcome [$];
   int          cand_pol [$];
+  longint      cand_word [$];
+
+  // forcing writes to CTRL, planned ahead of their handshakes
+  longint      force_edge [$];           // edge whose pair a forced candidate joins
+  longint      ctrl_edge [$];            // edge from which candidates see a forcing write's bits 1:0
+  logic [31:0] ctrl_value [$];
+  bit          m_mbist;                  // MBIST select has reached the core
   longint      flag_due [$];             // candidates whose trig_flag is still to come
   int          flag_pol [$];
   int          flags_seen;
@@ -388,6 +403,9 @@
   logic [39:0] case_trig [8];
   logic [127:0] case_readout [BEATS];
   logic [31:0] case_summary [20];
+  logic [31:0] case_force [8];
+  int          case_forces;
+  longint      case_first_edge;          // edge that takes stream index 0
 
   // ADC stimulus
   int     adc_mode;
@@ -597,6 +615,9 @@
     m_prior_rejects = 0;
     flag_due.delete();
     flag_pol.delete();
+    force_edge.delete();
+    ctrl_edge.delete();
+    ctrl_value.delete();
     exp_ready = 1'b0;
     ro_beat = 0;
     ro_hold = 1'b0;
@@ -634,12 +655,14 @@
       freeze();
   endfunction
 
-  function automatic void take_or_drop(input int pol);
+  // pairs_before counts the pairs taken ahead of the candidate's cycle, so the candidate word is the word
+  // of that cycle's pair, or without one the word that the next pair enters.
+  function automatic void take_or_drop(input int pol, input longint pairs_before);
     longint k;
     int pos;
     int cnt;
     int outcome;
-    k = (pairs_taken - 1) / 2;
+    k = pairs_before / 2;
     if (k < words_written) begin
       pos = word_pos[k % MAXW];
       cnt = word_cnt[k % MAXW];
@@ -649,6 +672,8 @@
     n_cand++;
     if (!reg_ctrl[0]) begin
       outcome = DISABLED;
+    end else if (m_mbist) begin
+      outcome = MBIST;
     end else if (win_state != W_IDLE) begin
       outcome = BUSY;
       n_busy++;
@@ -674,17 +699,37 @@
     cand_cycle.push_back(mcycle);
     cand_outcome.push_back(outcome);
     cand_pol.push_back(pol);
+    cand_word.push_back(k);
   endfunction
 
   function automatic void model_step(input bit valid, input logic [71:0] data);
     logic [11:0] now [3][2];
     longint energy;
+    longint pairs_before;
+    longint edge_now;
+    bit forced;
     int length;
     int window;
     int count;
     int number;
     int held;
 
+    // forcing writes that have reached this edge
+    edge_now = core_edges + 1;
+    while (ctrl_edge.size() > 0 && ctrl_edge[0] <= edge_now) begin
+      reg_ctrl = ctrl_value.pop_front();
+      void'(ctrl_edge.pop_front());
+    end
+    forced = 1'b0;
+    while (force_edge.size() > 0 && force_edge[0] <= edge_now) begin
+      if (force_edge[0] == edge_now)
+        forced = 1'b1;
+      else
+        fail($sformatf("bench: forced candidate of edge %0d planned where the model does not step", force_edge[0]));
+      void'(force_edge.pop_front());
+    end
+    pairs_before = pairs_taken;
+
     length = 2 * int'(reg_pt_pairs);
     window = (reg_pt_coinc[11:8] == 0) ? 1 : int'(reg_pt_coinc[11:8]);
     count = (reg_pt_coinc[1:0] == 0) ? 1 : int'(reg_pt_coinc[1:0]);
@@ -722,7 +767,11 @@
     if (number >= count && held_before < count) begin
       flag_due.push_back(mcycle + TRIGGER_LATENCY + 1);
       flag_pol.push_back(held);
-      take_or_drop(held);
+      take_or_drop(held, pairs_before);
+    end else if (forced) begin
+      flag_due.push_back(mcycle + TRIGGER_LATENCY + 1);
+      flag_pol.push_back(0);
+      take_or_drop(0, pairs_before);
     end
     held_before = number;
   endfunction
@@ -1184,7 +1233,7 @@
   end
 
   // CASE FILES
-  task automatic load_case(input string name);
+  task automatic load_case(input string name, input bit forced);
     case_name = name;
     for (int i = 0; i < 20; i++)
       case_summary[i] = 'x;
@@ -1196,6 +1245,16 @@
     $readmemh({"tests/cases/", name, "_trig.hex"}, case_trig);
     if (case_summary[4] != 0)
       $readmemh({"tests/cases/", name, "_readout.hex"}, case_readout);
+    case_forces = 0;
+    if (forced) begin
+      // Lines past the end of the file keep the fill, which no stream index reaches.
+      for (int i = 0; i < 8; i++)
+        case_force[i] = '1;
+      $readmemh({"tests/cases/", name, "_force.hex"}, case_force);
+      while (case_forces < 8 && case_force[case_forces] != '1)
+        case_forces++;
+      check(case_forces > 0, $sformatf("case %s: no forced candidate", name));
+    end
     check(case_summary[0] <= 64 && case_summary[1] <= 256 && case_summary[2] <= 2048 && case_summary[3] <= 8 &&
           (case_summary[4] == 0 || case_summary[4] == BEATS), $sformatf("case %s: counts out of range", name));
     note($sformatf("case %s: %0d writes, %0d weight words, %0d stream cycles, %0d candidates, %0d beats", name,
@@ -1265,7 +1324,10 @@
     bit known;
     wait (access_go);
     if (access_op == OP_WRITE) begin
-      u_axi.write(access_addr, access_data, access_strb, resp, done);
+      if (access_addr == A_CTRL && access_strb[0] && access_data[2])
+        force_write(force_slot(), access_data, access_strb, 1'b1, resp, done);
+      else
+        u_axi.write(access_addr, access_data, access_strb, resp, done);
       check(done, $sformatf("write %h: no response", access_addr));
       check(resp === access_resp, $sformatf("write %h data %h strb %h: bresp %b, expected %b", access_addr, access_data,
                                             access_strb, resp, access_resp));
@@ -1320,6 +1382,119 @@
     access(OP_EXPECT, addr, expected, 0, OKAY, what);
   endtask
 
+  // FORCED CANDIDATES
+  // A forcing write is planned ahead, because its candidate joins the pair of an edge before its
+  // handshake. The write is put on the bus so that its handshake falls on the planned edge, and
+  // the run fails if it does not.
+  longint aw_edge = 0;                  // edges of the last address and data handshakes
+  longint w_edge = 0;
+  longint w_edge_before = 0;
+  int     flag_twice = 0;               // cycles with trig_flag high in the cycle before too
+  bit     flag_last = 1'b0;
+  longint flag_watch_from = 0;          // flag_watch_edge takes the first trig_flag launched after this edge
+  longint flag_watch_edge = -1;         // edge that launched it, -1 until then
+
+  always @(posedge pre_axi) begin
+    if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
+      aw_edge = core_edges + 1;
+    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
+      w_edge_before = w_edge;
+      w_edge = core_edges + 1;
+    end
+  end
+
+  always @(posedge pre_core) begin
+    if (trig_flag === 1'b1 && flag_last)
+      flag_twice++;
+    flag_last = trig_flag === 1'b1;
+    if (trig_flag === 1'b1 && flag_watch_edge < 0 && core_edges > flag_watch_from)
+      flag_watch_edge = core_edges;
+  end
+
+  function automatic bit axi_rising(input longint edge_index);
+    return edge_index[0] == axi_parity;
+  endfunction
+
+  // first rising edge of axi_aclk that leaves time to plan a write on it
+  function automatic longint force_slot();
+    longint edge_index;
+    edge_index = core_edges + 5;
+    if (!axi_rising(edge_index))
+      edge_index++;
+    return edge_index;
+  endfunction
+
+  // the bench model's share of a CTRL write applied after the given handshake edge
+  function automatic void force_plan(input longint handshake, input logic [31:0] data, input logic [3:0] strb);
+    logic [31:0] base;
+    base = (ctrl_value.size() > 0) ? ctrl_value[$] : reg_ctrl;
+    ctrl_edge.push_back(handshake - FORCE_TO_PAIR - 1);
+    ctrl_value.push_back(strobe_merge(base, data, strb) & 32'h3);
+    if (strb[0] && data[2])
+      force_edge.push_back(handshake - FORCE_TO_PAIR);
+  endfunction
+
+  // falling edge of core_clk ahead of edge handshake - 2, from which the driver puts the write on the
+  // bus for the handshake
+  task automatic force_wait(input longint handshake);
+    check(axi_rising(handshake), $sformatf("bench: forcing write planned on edge %0d, not a rising edge of axi_aclk",
+                                           handshake));
+    check(handshake > core_edges + 4, $sformatf("bench: forcing write planned on edge %0d at edge %0d", handshake,
+                                                core_edges));
+    while (core_edges + 3 < handshake)
+      @(negedge core_clk);
+  endtask
+
+  // one CTRL write with its handshake on the given edge; applied tells the model whether it takes effect
+  task automatic force_write(input longint handshake, input logic [31:0] data, input logic [3:0] strb,
+                             input bit applied, output logic [1:0] resp, output bit done);
+    int lag;
+    if (applied)
+      force_plan(handshake, data, strb);
+    force_wait(handshake);
+    lag = u_axi.max_lag;
+    u_axi.max_lag = 0;
+    u_axi.write(A_CTRL, data, strb, resp, done);
+    u_axi.max_lag = lag;
+    if (applied || done)
+      check(aw_edge == handshake && w_edge == handshake,
+            $sformatf("forcing write planned on edge %0d was taken at edges %0d (address) and %0d (data)", handshake,
+                      aw_edge, w_edge));
+  endtask
+
+  // two CTRL writes back to back, the second taken four edges after the first
+  task automatic force_write_pair(input longint handshake, input logic [31:0] first, input logic [31:0] second);
+    logic [1:0] resp [2];
+    bit done;
+    force_plan(handshake, first, 4'hF);
+    force_plan(handshake + 4, second, 4'hF);
+    force_wait(handshake);
+    u_axi.write_pair(A_CTRL, first, 4'hF, A_CTRL, second, 4'hF, resp[0], resp[1], done);
+    check(done && resp[0] === OKAY && resp[1] === OKAY,
+          $sformatf("pair of forcing writes: done %0d, bresp %b and %b", done, resp[0], resp[1]));
+    check(w_edge_before == handshake && w_edge == handshake + 4,
+          $sformatf("pair of forcing writes planned on edges %0d and %0d was taken at %0d and %0d", handshake,
+                    handshake + 4, w_edge_before, w_edge));
+    shadow_write(A_CTRL, first, 4'hF);
+    shadow_write(A_CTRL, second, 4'hF);
+  endtask
+
+  // a forced candidate on the given word, with a pair taken in every cycle
+  task automatic force_at_word(input longint word, input logic [31:0] data);
+    longint pair_edge;
+    logic [1:0] resp;
+    bit done;
+    check(adc_mode == ADC_NOISE && adc_valid_pct == 100, "bench: force_at_word needs a pair in every cycle");
+    pair_edge = core_edges + 1 + 2 * word - pairs_taken;
+    if (!axi_rising(pair_edge + FORCE_TO_PAIR))
+      pair_edge++;
+    force_write(pair_edge + FORCE_TO_PAIR, data, 4'hF, 1'b1, resp, done);
+    check(done && resp === OKAY, $sformatf("forcing write: done %0d, bresp %b", done, resp));
+    shadow_write(A_CTRL, data, 4'hF);
+    check(cand_word.size() > 0 && cand_word[$] == word,
+          $sformatf("bench: forced candidate on word %0d, planned on word %0d", cand_word[$], word));
+  endtask
+
   // WEIGHTS
   task automatic load_word(input int t, input logic [767:0] word);
     for (int j = 0; j < 24; j++)
@@ -1429,15 +1604,35 @@
   endtask
 
   // CASE RUN
+  // the forcing writes of a case, on the edges that its stream indices fall on
+  task automatic case_forcing();
+    longint first_edge;
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit done;
+    first_edge = case_first_edge;
+    data = reg_ctrl | 32'h4;
+    for (int i = 0; i < case_forces; i++) begin
+      if (i + 1 < case_forces && case_force[i + 1] == case_force[i] + 4) begin
+        force_write_pair(first_edge + case_force[i] + FORCE_TO_PAIR, data, data);
+        i++;
+      end else begin
+        force_write(first_edge + case_force[i] + FORCE_TO_PAIR, data, 4'hF, 1'b1, resp, done);
+        check(done && resp === OKAY, $sformatf("case %s: forcing write answered %b", case_name, resp));
+        shadow_write(A_CTRL, data, 4'hF);
+      end
+    end
+  endtask
+
   // one case file set from a fresh reset, with the noise that follows its stream
-  task automatic run_case(input string name);
+  task automatic run_case(input string name, input bit forced = 1'b0);
     logic [31:0] data;
     logic [767:0] word;
     bit same;
     longint base;
     int windows_before;
 
-    load_case(name);
+    load_case(name, forced);
     windows_before = ro_windows;
     for (int t = 0; t < case_summary[1]; t++) begin
       word = case_weights[t];
@@ -1459,7 +1654,17 @@
     noise_amp = 100;
     @(negedge core_clk);
     case_start = mcycle + 1;
+    // Forcing writes fall on rising edges of axi_aclk, so the stream may start a cycle later.
+    case_first_edge = core_edges + 2;
+    if (case_forces > 0 && !axi_rising(case_first_edge + case_force[0] + FORCE_TO_PAIR)) begin
+      case_start++;
+      case_first_edge++;
+    end
     adc_mode = ADC_CASE;
+    if (case_forces > 0)
+      fork
+        case_forcing();
+      join_none
     wait (mcycle >= case_start + case_lines);
 
     // candidates of the stream against the reference model
@@ -1768,6 +1973,16 @@
   endtask
 
   // AXI SLAVE
+  // Random values leave the force bit of CTRL clear, because these writes may leave PT_PRE at 0
+  // with no samples flowing, and a forced window would then never fill and refuse what follows.
+  function automatic logic [31:0] random_value(input logic [15:0] addr);
+    logic [31:0] value;
+    value = $urandom;
+    if (addr == A_CTRL)
+      value[2] = 1'b0;
+    return value;
+  endfunction
+
   task automatic test_axi();
     logic [31:0] data;
     logic [31:0] value;
@@ -1810,7 +2025,7 @@
     end
     for (int i = 0; i < 40; i++) begin
       addr = rw[$urandom_range(rw.size() - 1)];
-      reg_write(addr, $urandom, 4'($urandom));
+      reg_write(addr, random_value(addr), 4'($urandom));
       reg_check(addr, "read after a write with byte strobes");
     end
 
@@ -1881,7 +2096,7 @@
     u_axi.max_lag = 3;
     for (int i = 0; i < 40; i++) begin
       addr = rw[$urandom_range(rw.size() - 1)];
-      reg_write(addr, $urandom, 4'($urandom));
+      reg_write(addr, random_value(addr), 4'($urandom));
       reg_check(addr, "read after write with channel lags");
     end
     check_word(6);
@@ -2403,6 +2618,7 @@
     u_tap.dr_scan(2, 64'b11, shifted);
     mbist_start_time = u_tap.t_update;
     u_tap.ir_scan(IR_MBIST_STATUS, captured);
+    m_mbist = 1'b1;
   endtask
 
   task automatic mbist_check(input logic [20:0] status, input string what);
@@ -2483,6 +2699,7 @@
     logic [63:0] shifted;
     u_tap.ir_scan(IR_MBIST_CTRL, captured);
     u_tap.dr_scan(2, 64'b00, shifted);
+    m_mbist = 1'b0;
     for (int w = 0; w < 256; w++)
       wmem_known[w] = 1'b0;
   endtask
@@ -2770,6 +2987,297 @@
     check_status_idle();
   endtask
 
+  // FORCED CANDIDATE TESTS
+  // Next to a coincidence candidate, back to back, and with CTRL.enable 0.
+  task automatic test_force_trigger();
+    logic [1:0] resp;
+    bit done;
+    int twice;
+    int latency;
+
+    fresh_core();
+    run_case("force_before", 1'b1);
+    fresh_core();
+    run_case("force_same", 1'b1);
+    fresh_core();
+    twice = flag_twice;
+    run_case("force_after", 1'b1);
+    check(flag_twice > twice, "trig_flag was not high in two cycles in a row for force_after");
+    fresh_core();
+    run_case("force_twice", 1'b1);
+
+    // disabled while samples flow, which also gives the figure from the W handshake to trig_flag
+    fresh_core();
+    noise_amp = 40;
+    adc_valid_pct = 100;
+    adc_mode = ADC_NOISE;
+    pretrigger_simple(16);
+    core_cycles(100);
+    flag_watch_from = core_edges;
+    flag_watch_edge = -1;
+    force_write(force_slot(), 32'h4, 4'hF, 1'b1, resp, done);
+    check(done && resp === OKAY, $sformatf("forcing write with CTRL.enable 0: done %0d, bresp %b", done, resp));
+    shadow_write(A_CTRL, 32'h4, 4'hF);
+    core_cycles(20);
+    check(flag_watch_edge >= 0, "no trig_flag after a forcing write");
+    latency = int'(flag_watch_edge - w_edge);
+    $display("FIGURE force_latency_cycles %0d", latency);
+    check(latency == FORCE_LATENCY, $sformatf("trig_flag %0d cycles after the W handshake of a forcing write, specified %0d",
+                                              latency, FORCE_LATENCY));
+    check(cand_outcome[$] == DISABLED && n_cand == 1 && n_taken == 0, "bench: forced candidate with CTRL.enable 0");
+    check_counters("forced candidate with CTRL.enable 0");
+    check_status_idle();
+  endtask
+
+  // STATUS.busy while the window of a forced candidate waits for samples
+  task automatic gap_status();
+    logic [31:0] status;
+    int resume;
+    wait (adc_mode == ADC_CASE);
+    resume = case_force[0];
+    while (resume < case_lines && !case_adc[resume][72])
+      resume++;
+    check(resume >= case_force[0] + 30, "bench: the gap of the case ends too soon to read STATUS in it");
+    wait (mcycle >= case_start + case_force[0] + 12);
+    read_status(status);
+    check(mcycle < case_start + resume, "bench: STATUS was read after the samples resumed");
+    check(win_state == W_FILL, "bench: the model's window is not filling in the gap");
+    check(status[2:0] === 3'b010, $sformatf("STATUS %h while the forced window waits for samples", status));
+  endtask
+
+  // Taken and read out with trig_pol 0, rejected by score, and taken while adc_valid is low.
+  task automatic test_force_readout();
+    fresh_core();
+    run_case("force", 1'b1);
+    fresh_core();
+    run_case("force_reject", 1'b1);
+    fresh_core();
+    fork
+      run_case("force_gap", 1'b1);
+      gap_status();
+    join
+    check_status_idle();
+  endtask
+
+  // Dropped while a window is held, too early after reset, and taken at PT_PRE words.
+  task automatic test_force_window();
+    int windows;
+    windows = ro_windows;
+    ro_keep_last = 1'b1;
+    ro_let_last = 1'b0;
+    window_now(8);
+    wait (ro_beat == BEATS - 1);
+    reg_write(A_CTRL, 32'h7);
+    core_cycles(20);
+    check(cand_outcome[$] == BUSY && cand_pol[$] == 0, "bench: forced candidate while a window is held not busy");
+    check_counters("forced candidate while a window is held");
+    ro_let_last = 1'b1;
+    wait_readout(windows + 1);
+    ro_keep_last = 1'b0;
+
+    // the trigger word of the next forced window counts the busy one
+    wait_words(words_written + 140);
+    reg_write(A_CTRL, 32'h7);
+    check(cand_outcome[$] == TAKEN && win_pol == 0 && win_busy == 16'(n_busy),
+          "bench: forced candidate after the release not taken");
+    finish_window();
+    check_counters("forced window after a busy one");
+
+    fresh_core();
+    net_one();
+    pretrigger_simple(64);
+    noise_amp = 40;
+    adc_valid_pct = 100;
+    adc_mode = ADC_NOISE;
+    force_at_word(10, 32'h7);
+    check(cand_outcome[$] == STALE, "bench: forced candidate 10 words after reset not stale");
+    force_at_word(63, 32'h7);
+    check(cand_outcome[$] == STALE, "bench: forced candidate at PT_PRE - 1 words not stale");
+    check_counters("forced candidates too early after reset");
+    fresh_core();
+    net_one();
+    pretrigger_simple(64);
+    adc_mode = ADC_NOISE;
+    force_at_word(64, 32'h7);
+    check(cand_outcome[$] == TAKEN && win_first_word == 0, "bench: forced candidate at PT_PRE words not taken");
+    finish_window();
+    check_counters("forced window at PT_PRE words");
+    check_status_idle();
+  endtask
+
+  // Each reset alone around a forcing write, and a forcing write in the first cycle after each reset.
+  task automatic test_force_resets();
+    logic [1:0] resp;
+    logic [1:0] resp_second;
+    bit done;
+    longint handshake;
+    longint writes;
+
+    noise_amp = 40;
+    adc_valid_pct = 100;
+    adc_mode = ADC_NOISE;
+    load_random(0, 3);
+    net_one();
+    pretrigger_simple(16);
+    reg_write(A_SCORE_THRESH, 32'h7F_FFFF);
+    core_cycles(60);
+
+    // core_rst_n from the cycle after the handshake on: the write is lost before its application
+    // edge and cleared after it, with its forced candidate
+    for (int off = 0; off < 6; off++) begin
+      handshake = force_slot();
+      fork
+        force_write(handshake, 32'h5, 4'hF, off >= 2, resp, done);
+        begin
+          while (core_edges < handshake + off)
+            @(negedge core_clk);
+          core_rst_n = 1'b0;
+          core_cycles(8);
+          axi_release_point();
+          core_rst_n = 1'b1;
+        end
+      join
+      check(done && resp === ((off < 2) ? SLVERR : OKAY),
+            $sformatf("forcing write with core_rst_n %0d cycles after its handshake: done %0d, bresp %b", off, done, resp));
+      core_cycles(6);
+      check_config($sformatf("core_rst_n %0d cycles after a forcing write", off));
+      check_counters($sformatf("core_rst_n %0d cycles after a forcing write", off));
+      reg_expect(A_STATUS, 0, "STATUS after a core reset around a forcing write");
+    end
+
+    // axi_aresetn before the handshake stops the write; from the handshake on the write is applied
+    // with its force and its response is lost
+    net_one();
+    pretrigger_simple(16);
+    reg_write(A_SCORE_THRESH, 32'h7F_FFFF);
+    core_cycles(60);
+    for (int off = -2; off < 4; off++) begin
+      if (off == -1)
+        continue;
+      handshake = force_slot();
+      fork
+        force_write(handshake, 32'h5, 4'hF, off >= 0, resp, done);
+        begin
+          while (core_edges < handshake + off)
+            @(negedge core_clk);
+          axi_aresetn = 1'b0;
+          repeat (4) @(posedge axi_aclk);
+          axi_release_point();
+          axi_aresetn = 1'b1;
+        end
+      join
+      check(!done, $sformatf("forcing write with axi_aresetn %0d cycles after its handshake answered %b", off, resp));
+      if (off >= 0) begin
+        shadow_write(A_CTRL, 32'h5, 4'hF);
+        check(cand_outcome[$] == TAKEN && win_pol == 0, "bench: forced candidate across axi_aresetn not taken");
+        finish_window();
+      end
+      reg_check(A_CTRL, $sformatf("CTRL with axi_aresetn %0d cycles after a forcing write", off));
+      check_counters($sformatf("axi_aresetn %0d cycles after a forcing write", off));
+      reg_write(A_CTRL, 0);
+    end
+
+    // core_rst_n alone with the write waiting on the bus, which takes it at the first edge it may
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    core_cycles(2);
+    fork
+      u_axi.write(A_CTRL, 32'h5, 4'hF, resp, done);
+      begin
+        core_cycles(8);
+        axi_release_point();
+        core_rst_n = 1'b1;
+        handshake = core_edges + 6;
+        check(axi_rising(handshake), "bench: the third edge after the release is not a rising edge of axi_aclk");
+        force_plan(handshake, 32'h5, 4'hF);
+      end
+    join
+    check(done && resp === OKAY && aw_edge == handshake && w_edge == handshake,
+          $sformatf("forcing write across core_rst_n: done %0d, bresp %b, taken at edges %0d and %0d, expected %0d",
+                    done, resp, aw_edge, w_edge, handshake));
+    shadow_write(A_CTRL, 32'h5, 4'hF);
+    core_cycles(10);
+    check(cand_outcome[$] == STALE && cand_word[$] == 0, "bench: forced candidate right after core_rst_n not stale");
+    check_counters("forcing write in the first cycle after core_rst_n");
+
+    // A forcing write taken before core_rst_n waits behind an unanswered write and starts only
+    // after the reset. It is lost to the reset, so it answers SLVERR and forces nothing.
+    reg_write(A_CTRL, 0);
+    writes = u_axi.w_count;
+    u_axi.pair_hold = 1'b1;
+    u_axi.pair_release = 1'b0;
+    fork
+      u_axi.write_pair(A_PT_PRE, 32'd20, 4'hF, A_CTRL, 32'h5, 4'hF, resp, resp_second, done);
+      begin
+        wait (u_axi.w_count == writes + 2);
+        core_cycles(2);
+        core_rst_n = 1'b0;
+        core_cycles(8);
+        axi_release_point();
+        core_rst_n = 1'b1;
+        core_cycles(20);
+        u_axi.pair_release = 1'b1;
+      end
+    join
+    u_axi.pair_hold = 1'b0;
+    check(done && resp === OKAY && resp_second === SLVERR,
+          $sformatf("forcing write lost to core_rst_n behind a pending response: done %0d, bresp %b then %b", done, resp,
+                    resp_second));
+    core_cycles(20);
+    check_config("after a forcing write lost to core_rst_n");
+    check_counters("after a forcing write lost to core_rst_n");
+
+    // axi_aresetn alone, then a forcing write for the first edge that may take it
+    net_one();
+    pretrigger_simple(16);
+    reg_write(A_SCORE_THRESH, 32'h7F_FFFF);
+    core_cycles(60);
+    @(negedge core_clk);
+    axi_aresetn = 1'b0;
+    repeat (4) @(posedge axi_aclk);
+    axi_release_point();
+    axi_aresetn = 1'b1;
+    force_write(core_edges + 6, 32'h5, 4'hF, 1'b1, resp, done);
+    check(done && resp === OKAY, $sformatf("forcing write in the first cycle after axi_aresetn: done %0d, bresp %b", done,
+                                           resp));
+    shadow_write(A_CTRL, 32'h5, 4'hF);
+    check(cand_outcome[$] == TAKEN, "bench: forced candidate right after axi_aresetn not taken");
+    finish_window();
+    check_counters("forcing write in the first cycle after axi_aresetn");
+    check_config("after the forcing writes around resets");
+    check_status_idle();
+  endtask
+
+  // Counted and never taken while MBIST holds the memories.
+  task automatic test_force_mbist();
+    mbist_start();
+    core_cycles(50);
+    reg_write(A_CTRL, 32'h5);
+    core_cycles(20);
+    check(cand_outcome[$] == MBIST, "bench: forced candidate under MBIST");
+    check_counters("forced candidate under MBIST");
+    mbist_release();
+    core_cycles(10);
+    reg_write(A_CTRL, 32'h5);
+    core_cycles(20);
+    check(cand_outcome[$] == STALE, "bench: forced candidate after MBIST not stale");
+    check_counters("forced candidate after MBIST");
+  endtask
+
+  // CTRL bit 2 reads 0, and the ID register carries the revision.
+  task automatic test_force_axi();
+    reg_expect(A_ID, ID_VALUE, "ID");
+    reg_write(A_CTRL, 32'h6);
+    reg_expect(A_CTRL, 32'h2, "CTRL after a forcing write");
+    reg_write(A_CTRL, 32'hFFFF_FFFC);
+    reg_expect(A_CTRL, 32'h0, "CTRL after a forcing write with every other bit set");
+    reg_write(A_CTRL, 32'h0000_0007, 4'hE);
+    reg_expect(A_CTRL, 32'h0, "CTRL after a write without byte 0");
+    core_cycles(20);
+    check(n_cand >= 2 && cand_outcome[$] == DISABLED, "bench: forcing writes to CTRL");
+    check_counters("forcing writes to CTRL");
+  endtask
+
 
   // MAIN
   initial begin
@@ -2808,6 +3316,7 @@
     latency_max = 0;
     latency_min = 1000;
     columns = 12;
+    m_mbist = 1'b0;
     for (int t = 0; t < 256; t++)
       wmem_known[t] = 1'b0;
     shadow_reset();
@@ -2844,6 +3353,7 @@
     wait (started);
     if (test_name == "trigger") begin
       test_trigger();
+      test_force_trigger();
       finish_run();
     end
   end
@@ -2860,6 +3370,7 @@
     wait (started);
     if (test_name == "readout") begin
       test_readout();
+      test_force_readout();
       finish_run();
     end
   end
@@ -2868,6 +3379,7 @@
     wait (started);
     if (test_name == "axi") begin
       test_axi();
+      test_force_axi();
       finish_run();
     end
   end
@@ -2876,6 +3388,7 @@
     wait (started);
     if (test_name == "resets") begin
       test_resets();
+      test_force_resets();
       finish_run();
     end
   end
@@ -2892,6 +3405,7 @@
     wait (started);
     if (test_name == "mbist") begin
       test_mbist();
+      test_force_mbist();
       finish_run();
     end
   end
@@ -2908,6 +3422,7 @@
     wait (started);
     if (test_name == "window") begin
       test_window();
+      test_force_window();
       finish_run();
     end
   end
@@ -2924,6 +3439,7 @@
     core_cycles(20);
     errors += u_axi.errors + u_thru.errors;
     check(flag_due.size() == 0, $sformatf("%0d candidates still wait for trig_flag", flag_due.size()));
+    check(force_edge.size() == 0, $sformatf("%0d planned forced candidates never met the model", force_edge.size()));
     note($sformatf("run %s: %0d errors, %0d trig_flag pulses, %0d readout beats, %0d through-bus words", test_name,
                    errors, flags_seen, ro_beats_total, u_thru.beats));
     if (errors == 0)
