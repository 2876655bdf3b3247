// Top level of the kiewa-trg trigger block.
module kiewa_trg
  import kiewa_pkg::*;
#(
  parameter int COLUMNS = 12
) (
  // CORE
  input  logic         core_clk,
  input  logic         core_rst_n,

  // ADC
  input  logic [71:0]  adc_data,
  input  logic         adc_valid,

  // THROUGH-BUS
  input  logic [255:0] thru_in_data,
  input  logic         thru_in_valid,
  output logic [255:0] thru_out_data,
  output logic         thru_out_valid,

  // READOUT AND TRIGGER
  output logic [127:0] ro_data,
  output logic         ro_valid,
  output logic         ro_last,
  input  logic         ro_ready,
  output logic         trig_flag,
  output logic [2:0]   trig_pol,

  // AXI4-LITE
  input  logic         axi_aclk,
  input  logic         axi_aresetn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  axi_awaddr,   // byte lanes come from axi_wstrb
  input  logic [2:0]   axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // TEST
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,      // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // CLOCK ROOTS
  // Scan shift runs every register from tck.
  logic shift_clock_select;
  logic core_tree;
  logic axi_tree;

  assign shift_clock_select = test_mode & scan_en;

  clock_mux u_core_clock_mux (
    .clk0   (core_clk),
    .clk1   (tck),
    .sel    (shift_clock_select),
    .clk_out(core_tree)
  );

  clock_mux u_axi_clock_mux (
    .clk0   (axi_aclk),
    .clk1   (tck),
    .sel    (shift_clock_select),
    .clk_out(axi_tree)
  );

  // RESETS
  // The core reset is synchronized on axi_clk too, for the configuration registers and the AXI readies.
  logic core_reset_n;
  logic port_reset_n;
  logic config_reset_n;
  logic axi_reset_n;

  reset_sync u_core_reset_sync (
    .clk      (core_tree),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_n)
  );

  // The valid outputs drop with the core reset through their own copy, since the main one loads every core register.
  reset_sync u_port_reset_sync (
    .clk      (core_tree),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(port_reset_n)
  );

  reset_sync u_config_reset_sync (
    .clk      (axi_tree),
    .rst_in_n (core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(config_reset_n)
  );

  reset_sync u_axi_reset_sync (
    .clk      (axi_tree),
    .rst_in_n (axi_aresetn),
    .test_mode(test_mode),
    .rst_out_n(axi_reset_n)
  );

  // CONFIGURATION AND STATUS
  logic                     cfg_enable;
  logic                     cfg_accept_all;
  logic [2:0]               cfg_in_shift;
  logic [4:0]               cfg_pt_pairs;
  logic [1:0]               cfg_pt_coinc_count;
  logic [3:0]               cfg_pt_coinc_window;
  logic [6:0]               cfg_pt_pre;
  logic [31:0]              cfg_pt_thresh0;
  logic [31:0]              cfg_pt_thresh1;
  logic [31:0]              cfg_pt_thresh2;
  logic [23:0]              cfg_score_thresh;
  logic [2:0]               cfg_num_layers;
  layer_desc_t [LAYERS-1:0] cfg_desc;

  logic                     st_frozen;
  logic                     st_busy;
  logic                     st_readout;
  logic                     st_desc_error_pulse;
  logic                     st_decision_pulse;
  logic                     st_decision_accept;
  logic [23:0]              st_last_score;
  logic [31:0]              st_last_cycles;
  logic [31:0]              cnt_cand;
  logic [31:0]              cnt_busy;
  logic [31:0]              cnt_stale;
  logic [31:0]              cnt_taken;
  logic [31:0]              cnt_accept;
  logic [31:0]              cnt_reject;

  logic                     wt_req_toggle;
  logic                     wt_we;
  logic [7:0]               wt_word;
  logic [WEIGHT_BITS-1:0]   wt_wdata;
  logic [4:0]               wt_rd_index;
  logic                     force_request;
  logic                     wt_ack_toggle;
  logic                     wt_written;
  logic [31:0]              wt_rdata;

  // MBIST BROADCAST
  logic                     bist_sel;
  logic                     bist_ce;
  logic                     bist_we;
  logic [7:0]               bist_addr;
  logic [1:0]               bist_pattern;
  logic                     bist_cmp;
  logic [1:0]               bist_expect;
  logic                     bist_clear;
  logic                     mbist_done;
  logic [MACRO_COUNT-1:0]   mbist_fail;
  logic                     mbist_select;
  logic                     mbist_start_request;

  axi_regs #(
    .COLUMNS(COLUMNS)
  ) u_axi_regs (
    .axi_clk            (axi_tree),
    .axi_rst_n          (axi_reset_n),
    .core_clk           (core_tree),
    .core_rst_n         (core_reset_n),
    .config_rst_n       (config_reset_n),
    .axi_awaddr         (axi_awaddr[15:2]),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr[15:2]),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .cfg_enable         (cfg_enable),
    .cfg_accept_all     (cfg_accept_all),
    .cfg_in_shift       (cfg_in_shift),
    .cfg_pt_pairs       (cfg_pt_pairs),
    .cfg_pt_coinc_count (cfg_pt_coinc_count),
    .cfg_pt_coinc_window(cfg_pt_coinc_window),
    .cfg_pt_pre         (cfg_pt_pre),
    .cfg_pt_thresh0     (cfg_pt_thresh0),
    .cfg_pt_thresh1     (cfg_pt_thresh1),
    .cfg_pt_thresh2     (cfg_pt_thresh2),
    .cfg_score_thresh   (cfg_score_thresh),
    .cfg_num_layers     (cfg_num_layers),
    .cfg_desc           (cfg_desc),
    .st_frozen          (st_frozen),
    .st_busy            (st_busy),
    .st_readout         (st_readout),
    .st_desc_error_pulse(st_desc_error_pulse),
    .st_decision_pulse  (st_decision_pulse),
    .st_decision_accept (st_decision_accept),
    .st_last_score      (st_last_score),
    .st_last_cycles     (st_last_cycles),
    .cnt_cand           (cnt_cand),
    .cnt_busy           (cnt_busy),
    .cnt_stale          (cnt_stale),
    .cnt_taken          (cnt_taken),
    .cnt_accept         (cnt_accept),
    .cnt_reject         (cnt_reject),
    .mbist_active       (bist_sel),
    .wt_req_toggle      (wt_req_toggle),
    .wt_we              (wt_we),
    .wt_word            (wt_word),
    .wt_wdata           (wt_wdata),
    .wt_rd_index        (wt_rd_index),
    .force_request      (force_request),
    .wt_ack_toggle      (wt_ack_toggle),
    .wt_written         (wt_written),
    .wt_rdata           (wt_rdata),
    .scan_en            (scan_en)
  );

  // THROUGH-BUS
  thru_pipe u_thru_pipe (
    .clk           (core_tree),
    .rst_n         (core_reset_n),
    .port_rst_n    (port_reset_n),
    .thru_in_data  (thru_in_data),
    .thru_in_valid (thru_in_valid),
    .thru_out_data (thru_out_data),
    .thru_out_valid(thru_out_valid)
  );

  // TRACE SIDE
  logic        ld_we;
  logic [8:0]  ld_addr;
  logic [63:0] ld_wdata;
  logic        cls_start;
  logic        cls_done;
  logic [23:0] cls_score;
  logic        cls_error;

  trace_side u_trace (
    .clk                (core_tree),
    .rst_n              (core_reset_n),
    .port_rst_n         (port_reset_n),
    .adc_data           (adc_data),
    .adc_valid          (adc_valid),
    .trig_flag          (trig_flag),
    .trig_pol           (trig_pol),
    .ro_data            (ro_data),
    .ro_valid           (ro_valid),
    .ro_last            (ro_last),
    .ro_ready           (ro_ready),
    .cfg_enable         (cfg_enable),
    .cfg_accept_all     (cfg_accept_all),
    .cfg_in_shift       (cfg_in_shift),
    .cfg_pt_pairs       (cfg_pt_pairs),
    .cfg_pt_coinc_count (cfg_pt_coinc_count),
    .cfg_pt_coinc_window(cfg_pt_coinc_window),
    .cfg_pt_pre         (cfg_pt_pre),
    .cfg_pt_thresh0     (cfg_pt_thresh0),
    .cfg_pt_thresh1     (cfg_pt_thresh1),
    .cfg_pt_thresh2     (cfg_pt_thresh2),
    .cfg_score_thresh   (cfg_score_thresh),
    .force_request      (force_request),
    .st_frozen          (st_frozen),
    .st_busy            (st_busy),
    .st_readout         (st_readout),
    .st_desc_error_pulse(st_desc_error_pulse),
    .st_decision_pulse  (st_decision_pulse),
    .st_decision_accept (st_decision_accept),
    .st_last_score      (st_last_score),
    .st_last_cycles     (st_last_cycles),
    .cnt_cand           (cnt_cand),
    .cnt_busy           (cnt_busy),
    .cnt_stale          (cnt_stale),
    .cnt_taken          (cnt_taken),
    .cnt_accept         (cnt_accept),
    .cnt_reject         (cnt_reject),
    .ld_we              (ld_we),
    .ld_addr            (ld_addr),
    .ld_wdata           (ld_wdata),
    .cls_start          (cls_start),
    .cls_done           (cls_done),
    .cls_score          (cls_score),
    .cls_error          (cls_error),
    .scan_en            (scan_en),
    .bist_sel           (bist_sel),
    .bist_ce            (bist_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_pattern       (bist_pattern),
    .bist_cmp           (bist_cmp),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .bist_fail          (mbist_fail[TRACE_MACROS-1:0])
  );

  // CLASSIFIER
  classifier #(
    .COLUMNS(COLUMNS)
  ) u_classifier (
    .clk           (core_tree),
    .rst_n         (core_reset_n),
    .ld_we         (ld_we),
    .ld_addr       (ld_addr),
    .ld_wdata      (ld_wdata),
    .cls_start     (cls_start),
    .cls_done      (cls_done),
    .cls_score     (cls_score),
    .cls_error     (cls_error),
    .cls_busy      (),
    .cfg_num_layers(cfg_num_layers),
    .cfg_desc      (cfg_desc),
    .wt_req_toggle (wt_req_toggle),
    .wt_we         (wt_we),
    .wt_word       (wt_word),
    .wt_wdata      (wt_wdata),
    .wt_rd_index   (wt_rd_index),
    .wt_ack_toggle (wt_ack_toggle),
    .wt_written    (wt_written),
    .wt_rdata      (wt_rdata),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (mbist_fail[MACRO_COUNT-1:FIRST_WEIGHT_MACRO]),
    .scan_en       (scan_en)
  );

  // TEST ACCESS AND MBIST
  jtag_tap u_jtag_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .mbist_select      (mbist_select),
    .mbist_start_request(mbist_start_request),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  mbist_controller u_mbist_controller (
    .clk           (core_tree),
    .rst_n         (core_reset_n),
    .select_request(mbist_select),
    .start_request (mbist_start_request),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .done          (mbist_done)
  );

endmodule
