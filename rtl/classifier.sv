// Convolutional pulse classifier with its memories, sequencer and requantization.
module classifier #(
  parameter int COLUMNS = 12
) (
  input  logic             clk,
  input  logic             rst_n,

  // window load
  input  logic             ld_we,
  input  logic [8:0]       ld_addr,
  input  logic [63:0]      ld_wdata,

  // run control
  input  logic             cls_start,
  output logic             cls_done,
  output logic [23:0]      cls_score,
  output logic             cls_error,
  output logic             cls_busy,

  // configuration
  input  logic [2:0]       cfg_num_layers,
  input  logic [4:0][61:0] cfg_desc,       // layer_desc_t per layer

  // weight access
  input  logic             wt_req_toggle,
  input  logic             wt_we,
  input  logic [7:0]       wt_word,
  input  logic [767:0]     wt_wdata,
  input  logic [4:0]       wt_rd_index,
  output logic             wt_ack_toggle,
  output logic             wt_written,
  output logic [31:0]      wt_rdata,

  // MBIST
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [1:0]       bist_pattern,
  input  logic             bist_cmp,
  input  logic [1:0]       bist_expect,
  input  logic             bist_clear,
  output logic [9:0]       bist_fail,      // macros 9 to 18

  input  logic             scan_en
);

  // Only 12 and 6 columns map a tile onto the weight word, so any other
  // count stops elaboration at this missing module.
  if (COLUMNS != 12 && COLUMNS != 6) begin : g_reject
    classifier_columns_must_be_6_or_12 u_reject ();
  end

  localparam int HALF          = COLUMNS / 2;
  localparam int CONTROL_WIDTH = 5;
  localparam int CLEAR         = 0;
  localparam int FINAL         = 1;
  localparam int LIVE          = 2;
  localparam int TAIL          = 3;
  localparam int SCORE         = 4;

  // SEQUENCER
  logic                         weight_host_busy;
  logic                         weight_valid;
  logic [7:0]                   weight_word;
  logic                         weight_half;
  logic [1:0]                   weight_tag;
  logic                         read_side;
  logic                         read_valid;
  logic [8:0]                   read_word;
  logic [2:0]                   read_offset;
  logic [7:0]                   read_mask;
  logic                         read_start;
  logic [1:0]                   read_tag;
  logic                         read_clear;
  logic                         read_final;
  logic                         read_live;
  logic                         read_tail;
  logic                         read_score;
  logic [7:0]                   mult;
  logic [4:0]                   shift;
  logic                         relu;
  logic                         chunk_commit;
  logic                         write_idle;
  logic                         write_enable;
  logic [8:0]                   write_base;
  logic [6:0]                   write_stride;
  logic [COLUMNS-1:0]           write_columns;
  logic                         score_valid;
  logic [23:0]                  score_value;

  layer_sequencer #(.COLUMNS(COLUMNS)) u_layer_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (cls_start),
    .busy            (cls_busy),
    .done            (cls_done),
    .error           (cls_error),
    .score           (cls_score),
    .cfg_num_layers  (cfg_num_layers),
    .cfg_desc        (cfg_desc),
    .weight_host_busy(weight_host_busy),
    .weight_valid    (weight_valid),
    .weight_word     (weight_word),
    .weight_half     (weight_half),
    .weight_tag      (weight_tag),
    .read_side       (read_side),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_offset     (read_offset),
    .read_mask       (read_mask),
    .read_start      (read_start),
    .read_tag        (read_tag),
    .read_clear      (read_clear),
    .read_final      (read_final),
    .read_live       (read_live),
    .read_tail       (read_tail),
    .read_score      (read_score),
    .mult            (mult),
    .shift           (shift),
    .relu            (relu),
    .chunk_commit    (chunk_commit),
    .write_idle      (write_idle),
    .write_enable    (write_enable),
    .write_base      (write_base),
    .write_stride    (write_stride),
    .write_columns   (write_columns),
    .score_valid     (score_valid),
    .score_value     (score_value)
  );

  // ARRAY CLOCK
  // The array, the accumulators and the tap pipeline stop while the classifier
  // is idle, each bank behind a gate of its own. Their clocks run on for DRAIN
  // cycles after busy falls, which is longer than the 20 cycles from the last
  // tap read to the last commit, so every control bit has left the pipelines
  // when they stop.
  localparam int DRAIN = 31;

  logic [4:0] drain_count;
  logic       active;
  logic       pipe_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
    end else if (cls_busy) begin
      drain_count <= 5'(DRAIN);
    end else if (drain_count != 5'd0) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  // The synchronous resets of the array need its clock.
  assign active = !rst_n || cls_busy || drain_count != 5'd0;

  // WEIGHT MEMORY
  logic [7:0][COLUMNS-1:0][7:0] tile;
  logic                         load;
  logic [1:0]                   tile_tag_left;
  logic [1:0]                   tile_tag_right;

  weight_memory #(.COLUMNS(COLUMNS)) u_weight_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .idle          (!cls_busy),
    .host_busy     (weight_host_busy),
    .rd_valid      (weight_valid),
    .rd_word       (weight_word),
    .rd_half       (weight_half),
    .rd_tag        (weight_tag),
    .tile          (tile),
    .load          (load),
    .tile_tag_left (tile_tag_left),
    .tile_tag_right(tile_tag_right),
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
    .bist_fail     (bist_fail[5:0]),
    .scan_en       (scan_en)
  );

  // ACTIVATION MEMORY
  logic [7:0][7:0]               taps;
  logic                          tap_valid;
  logic [1:0]                    tap_tag;
  logic [CONTROL_WIDTH-1:0]      tap_control;
  logic                          swap;
  logic [COLUMNS-1:0][7:0]       wb_bytes;
  logic                          wb_shift_left;
  logic                          wb_shift_right;

  act_memory #(.COLUMNS(COLUMNS), .CONTROL_WIDTH(CONTROL_WIDTH)) u_act_memory (
    .clk           (clk),
    .active        (active),
    .rst_n         (rst_n),
    .ld_we         (ld_we),
    .ld_addr       (ld_addr),
    .ld_wdata      (ld_wdata),
    .running       (cls_busy),
    .read_side     (read_side),
    .rd_valid      (read_valid),
    .rd_word       (read_word),
    .rd_offset     (read_offset),
    .rd_mask       (read_mask),
    .rd_start      (read_start),
    .rd_tag        (read_tag),
    .rd_control    ({read_score, read_tail, read_live, read_final, read_clear}),
    .taps          (taps),
    .tap_valid     (tap_valid),
    .tap_tag       (tap_tag),
    .tap_control   (tap_control),
    .swap          (swap),
    .wb_bytes      (wb_bytes),
    .wb_shift_left (wb_shift_left),
    .wb_shift_right(wb_shift_right),
    .wb_commit     (chunk_commit),
    .wb_base       (write_base),
    .wb_stride     (write_stride),
    .wb_columns    (write_columns),
    .wb_idle       (write_idle),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_pattern  (bist_pattern),
    .bist_cmp      (bist_cmp),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[9:6]),
    .scan_en       (scan_en)
  );

  // ARRAY
  logic [COLUMNS-1:0][23:0]  psum;
  logic [CONTROL_WIDTH-1:0]  control_left;
  logic [CONTROL_WIDTH-1:0]  control_right;

  pe_array #(.COLUMNS(COLUMNS), .CONTROL_WIDTH(CONTROL_WIDTH)) u_pe_array (
    .clk           (clk),
    .active        (active),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .taps          (taps),
    .tap_valid     (tap_valid),
    .tap_tag       (tap_tag),
    .tap_control   (tap_control),
    .swap          (swap),
    .tile          (tile),
    .tile_tag_left (tile_tag_left),
    .tile_tag_right(tile_tag_right),
    .load          (load),
    .psum          (psum),
    .control_left  (control_left),
    .control_right (control_right)
  );

  // ACCUMULATE AND REQUANTIZE
  // Stage 0 of the control pipes is aligned with the sums, stage 3 with the
  // requantized bytes.
  logic [3:0][CONTROL_WIDTH-1:0] pipe_left;
  logic [3:0][CONTROL_WIDTH-1:0] pipe_right;
  logic [COLUMNS-1:0][23:0]      sum;
  logic [COLUMNS-1:0][7:0]       result;
  logic                          commit;
  logic                          drain_left;
  logic                          drain_right;

  clock_gate u_pipe_gate (
    .clk    (clk),
    .en     (active),
    .test_en(scan_en),
    .gclk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      pipe_left  <= '0;
      pipe_right <= '0;
      commit     <= 1'b0;
    end else begin
      pipe_left  <= {pipe_left[2:0], control_left};
      pipe_right <= {pipe_right[2:0], control_right};
      commit     <= pipe_right[3][FINAL] && pipe_right[3][TAIL];
    end
  end

  // A final sum takes three stages through the requantization, which is
  // clocked only while one is on its way.
  assign drain_left  = pipe_left[0][FINAL] || pipe_left[1][FINAL] || pipe_left[2][FINAL];
  assign drain_right = pipe_right[0][FINAL] || pipe_right[1][FINAL] || pipe_right[2][FINAL];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic accumulator_clk;
    logic drain_clk;

    clock_gate u_accumulator_gate (
      .clk    (clk),
      .en     (active),
      .test_en(scan_en),
      .gclk   (accumulator_clk)
    );

    column_accumulator u_column_accumulator (
      .clk  (accumulator_clk),
      .clear(c < HALF ? control_left[CLEAR] : control_right[CLEAR]),
      .psum (psum[c]),
      .sum  (sum[c])
    );

    clock_gate u_drain_gate (
      .clk    (clk),
      .en     (c < HALF ? drain_left : drain_right),
      .test_en(scan_en),
      .gclk   (drain_clk)
    );

    requant u_requant (
      .clk      (accumulator_clk),
      .drain_clk(drain_clk),
      .sum      (sum[c]),
      .mult     (mult),
      .shift    (shift),
      .relu     (relu),
      .result   (result[c])
    );

    assign wb_bytes[c] = (c < HALF ? pipe_left[3][LIVE] : pipe_right[3][LIVE]) ? result[c] : 8'd0;
  end

  // WRITE-BACK
  assign wb_shift_left  = pipe_left[3][FINAL];
  assign wb_shift_right = pipe_right[3][FINAL];
  assign chunk_commit   = commit && write_enable;

  // SCORE
  assign score_valid = pipe_left[0][FINAL] && pipe_left[0][SCORE];
  assign score_value = sum[0];

  array_quiet : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    active || (pipe_left == '0 && pipe_right == '0 && !commit && control_left == '0 && control_right == '0));

endmodule
