// ADC capture, pre-trigger, trace buffer and window handling of the block.
module trace_side (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,    // lightly loaded copy for the port gates

  // ADC
  input  logic [71:0]  adc_data,
  input  logic         adc_valid,

  // trigger and readout
  output logic         trig_flag,
  output logic [2:0]   trig_pol,
  output logic [127:0] ro_data,
  output logic         ro_valid,
  output logic         ro_last,
  input  logic         ro_ready,

  // configuration
  input  logic         cfg_enable,
  input  logic         cfg_accept_all,
  input  logic [2:0]   cfg_in_shift,
  input  logic [4:0]   cfg_pt_pairs,
  input  logic [1:0]   cfg_pt_coinc_count,
  input  logic [3:0]   cfg_pt_coinc_window,
  input  logic [6:0]   cfg_pt_pre,
  input  logic [31:0]  cfg_pt_thresh0,
  input  logic [31:0]  cfg_pt_thresh1,
  input  logic [31:0]  cfg_pt_thresh2,
  input  logic [23:0]  cfg_score_thresh,
  input  logic         force_request,     // from axi_clk, high for two cycles

  // status
  output logic         st_frozen,
  output logic         st_busy,
  output logic         st_readout,
  output logic         st_desc_error_pulse,
  output logic         st_decision_pulse,
  output logic         st_decision_accept,
  output logic [23:0]  st_last_score,
  output logic [31:0]  st_last_cycles,
  output logic [31:0]  cnt_cand,
  output logic [31:0]  cnt_busy,
  output logic [31:0]  cnt_stale,
  output logic [31:0]  cnt_taken,
  output logic [31:0]  cnt_accept,
  output logic [31:0]  cnt_reject,

  // classifier
  output logic         ld_we,
  output logic [8:0]   ld_addr,
  output logic [63:0]  ld_wdata,
  output logic         cls_start,
  input  logic         cls_done,
  input  logic [23:0]  cls_score,
  input  logic         cls_error,

  // MBIST
  input  logic         scan_en,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_cmp,
  input  logic [1:0]   bist_expect,
  input  logic         bist_clear,
  output logic [8:0]   bist_fail
);

  // PAIRS
  logic        pair_valid;
  logic [71:0] pair_data;
  logic [15:0] pair_count;

  adc_capture u_adc_capture (
    .clk        (clk),
    .rst_n      (rst_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .pair_count (pair_count)
  );

  // PRE-TRIGGER
  // Each pair carries its word: word done, pair counter over two, contiguous
  // count, address and bank.
  localparam int TAG_WIDTH = 34;
  localparam int CANDIDATE_LATENCY = 6;   // the candidate register is the sixth stage after the input register

  logic [1:0]           word_bank;
  logic [7:0]           word_address;
  logic [7:0]           word_contiguous;
  logic [TAG_WIDTH-1:0] pair_tag;
  logic [TAG_WIDTH-1:0] candidate_tag;
  logic                 candidate;
  logic [2:0]           candidate_pol;

  assign pair_tag = {pair_valid & pair_count[0], pair_count[15:1], word_contiguous, word_address, word_bank};

  pretrigger #(
    .TAG_WIDTH (TAG_WIDTH),
    .TAG_DEPTH (CANDIDATE_LATENCY)
  ) u_pretrigger (
    .clk                 (clk),
    .rst_n               (rst_n),
    .port_rst_n          (port_rst_n),
    .pair_valid          (pair_valid),
    .pair_data           (pair_data),
    .pair_tag            (pair_tag),
    .cfg_pt_pairs        (cfg_pt_pairs),
    .cfg_pt_coinc_count  (cfg_pt_coinc_count),
    .cfg_pt_coinc_window (cfg_pt_coinc_window),
    .cfg_pt_thresh0      (cfg_pt_thresh0),
    .cfg_pt_thresh1      (cfg_pt_thresh1),
    .cfg_pt_thresh2      (cfg_pt_thresh2),
    .force_request       (force_request),
    .candidate           (candidate),
    .candidate_pol       (candidate_pol),
    .candidate_tag       (candidate_tag),
    .trig_flag           (trig_flag),
    .trig_pol            (trig_pol)
  );

  // TRACE BUFFER
  logic [1:0]   window_first_bank;
  logic [7:0]   window_first_address;
  logic [1:0]   window_after_bank;
  logic [7:0]   window_after_address;
  logic         copy_start;
  logic         readout_start;
  logic         copy_request;
  logic         readout_request;
  logic         read_accept;
  logic         read_valid;
  logic [127:0] read_data;

  trace_buffer u_trace_buffer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pair_valid           (pair_valid),
    .pair_data            (pair_data),
    .pair_count           (pair_count),
    .word_bank            (word_bank),
    .word_address         (word_address),
    .word_contiguous      (word_contiguous),
    .window_frozen        (st_frozen),
    .window_first_bank    (window_first_bank),
    .window_first_address (window_first_address),
    .window_after_bank    (window_after_bank),
    .window_after_address (window_after_address),
    .read_start           (copy_start | readout_start),
    .read_request         (copy_request | readout_request),
    .read_accept          (read_accept),
    .read_valid           (read_valid),
    .read_data            (read_data),
    .scan_en              (scan_en),
    .bist_sel             (bist_sel),
    .bist_ce              (bist_ce),
    .bist_we              (bist_we),
    .bist_addr            (bist_addr),
    .bist_pattern         (bist_pattern),
    .bist_cmp             (bist_cmp),
    .bist_expect          (bist_expect),
    .bist_clear           (bist_clear),
    .bist_fail            (bist_fail)
  );

  // WINDOW COPY
  window_loader u_window_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .copy_start   (copy_start),
    .cfg_in_shift (cfg_in_shift),
    .read_request (copy_request),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .ld_we        (ld_we),
    .ld_addr      (ld_addr),
    .ld_wdata     (ld_wdata),
    .cls_start    (cls_start)
  );

  // EVENT CONTROL
  logic [15:0] window_time;
  logic [2:0]  window_pol;
  logic [15:0] window_taken;
  logic [15:0] window_busy;
  logic [15:0] window_stale;
  logic [6:0]  window_pre;
  logic        readout_done;

  event_control #(
    .CANDIDATE_LATENCY (CANDIDATE_LATENCY)
  ) u_event_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .candidate            (candidate),
    .candidate_pol        (candidate_pol),
    .candidate_bank       (candidate_tag[1:0]),
    .candidate_address    (candidate_tag[9:2]),
    .candidate_contiguous (candidate_tag[17:10]),
    .candidate_time       ({candidate_tag[32:18], 1'b0}),
    .word_done            (candidate_tag[33]),
    .cfg_enable           (cfg_enable),
    .cfg_accept_all       (cfg_accept_all),
    .cfg_pt_pre           (cfg_pt_pre),
    .cfg_score_thresh     (cfg_score_thresh),
    .bist_sel             (bist_sel),
    .window_first_bank    (window_first_bank),
    .window_first_address (window_first_address),
    .window_after_bank    (window_after_bank),
    .window_after_address (window_after_address),
    .window_time          (window_time),
    .window_pol           (window_pol),
    .window_taken         (window_taken),
    .window_busy          (window_busy),
    .window_stale         (window_stale),
    .window_pre           (window_pre),
    .copy_start           (copy_start),
    .copy_done            (cls_start),
    .cls_done             (cls_done),
    .cls_score            (cls_score),
    .cls_error            (cls_error),
    .readout_start        (readout_start),
    .readout_done         (readout_done),
    .st_frozen            (st_frozen),
    .st_busy              (st_busy),
    .st_readout           (st_readout),
    .st_desc_error_pulse  (st_desc_error_pulse),
    .st_decision_pulse    (st_decision_pulse),
    .st_decision_accept   (st_decision_accept),
    .st_last_score        (st_last_score),
    .st_last_cycles       (st_last_cycles),
    .cnt_cand             (cnt_cand),
    .cnt_busy             (cnt_busy),
    .cnt_stale            (cnt_stale),
    .cnt_taken            (cnt_taken),
    .cnt_accept           (cnt_accept),
    .cnt_reject           (cnt_reject)
  );

  // READOUT
  readout u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .readout_start (readout_start),
    .header_time   (window_time),
    .header_pol    (window_pol),
    .header_score  (st_last_score),
    .header_taken  (window_taken),
    .header_busy   (window_busy),
    .header_stale  (window_stale),
    .header_pre    (window_pre),
    .read_request  (readout_request),
    .read_accept   (read_accept),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .ro_data       (ro_data),
    .ro_valid      (ro_valid),
    .ro_last       (ro_last),
    .ro_ready      (ro_ready),
    .readout_done  (readout_done)
  );

endmodule
