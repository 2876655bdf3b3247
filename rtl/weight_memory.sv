// Weight memory of six macros with the tile pipeline and host access.
module weight_memory #(
  parameter int COLUMNS = 12
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         idle,           // classifier idle, host access allowed
  output logic                         host_busy,

  // tile read
  input  logic                         rd_valid,
  input  logic [7:0]                   rd_word,
  input  logic                         rd_half,        // upper six columns of the word
  input  logic [1:0]                   rd_tag,
  output logic [7:0][COLUMNS-1:0][7:0] tile,
  output logic                         load,           // one cycle ahead of a new left tile
  output logic [1:0]                   tile_tag_left,
  output logic [1:0]                   tile_tag_right,

  // host access
  input  logic                         wt_req_toggle,
  input  logic                         wt_we,
  input  logic [7:0]                   wt_word,
  input  logic [767:0]                 wt_wdata,
  input  logic [4:0]                   wt_rd_index,
  output logic                         wt_ack_toggle,
  output logic                         wt_written,     // a host write is at the macro pins or was in the cycle before
  output logic [31:0]                  wt_rdata,

  // MBIST
  input  logic                         bist_sel,
  input  logic                         bist_ce,
  input  logic                         bist_we,
  input  logic [7:0]                   bist_addr,
  input  logic [1:0]                   bist_pattern,
  input  logic                         bist_cmp,
  input  logic [1:0]                   bist_expect,
  input  logic                         bist_clear,
  output logic [5:0]                   bist_fail,

  input  logic                         scan_en
);

  localparam int HALF = COLUMNS / 2;

  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [5:0][127:0] macro_rdata;
  logic             request_seen;
  logic             host_pending;
  logic             host_start;
  logic             host_a;
  logic             host_b;
  logic             host_c;
  logic             host_read_a;
  logic             host_read_b;
  logic             host_read_c;

  // HOST HANDSHAKE
  assign host_pending = wt_req_toggle != request_seen;
  assign host_start   = host_pending && idle && !host_a && !host_b && !host_c;
  assign host_busy    = host_pending || host_a || host_b || host_c;

  // MACRO INPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce     <= 1'b0;
      macro_we     <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      macro_ce <= rd_valid || host_start;
      macro_we <= host_start && wt_we;
      if (host_start) begin
        request_seen <= wt_req_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= host_start ? wt_word : rd_word;
  end

  // The AXI side answers a weight commit that a core reset meets from wt_written, which
  // holds the write for a second cycle that the reset does not clear, so that an axi_clk
  // edge sees it even when the reset clears macro_we at the write edge.
  logic write_held;

  always_ff @(posedge clk) begin
    write_held <= macro_we;
  end

  assign wt_written = macro_we || write_held;

  // The AXI side takes no staging write while a weight write is pending, and a core reset
  // clears the staging words only from its second axi_clk edge, after the last write edge
  // that the reset lets through, so the write data stands still over the macro's write edge,
  // with or without a reset, and the layout leaves the macros' hold on wd_in to this protocol.
  staging_stable : assert property (@(posedge clk) macro_we === 1'b1 |=> $stable(wt_wdata));

  // MACROS
  // Macro i holds bytes 16i to 16i+15 of each weight word.
  for (genvar i = 0; i < 6; i++) begin : g_bank
    sram_256x128 #(.MACRO_ID(9 + i)) u_sram (
      .clk         (clk),
      .rst_n       (rst_n),
      .ce          (macro_ce),
      .we          (macro_we),
      .addr        (macro_addr),
      .wdata       (wt_wdata[128 * i +: 128]),
      .rdata       (macro_rdata[i]),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_pattern(bist_pattern),
      .bist_cmp    (bist_cmp),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[i]),
      .scan_en     (scan_en)
    );
  end

  // READ PIPELINE
  // Stage a drives the macro inputs, stage b is the access and stage c is
  // the channel register; two more stages carry the tile to the array.
  logic                         tile_a;
  logic                         tile_b;
  logic                         tile_c;
  logic                         half_a;
  logic                         half_b;
  logic                         half_c;
  logic [1:0]                   tag_a;
  logic [1:0]                   tag_b;
  logic [1:0]                   tag_c;
  logic [1:0]                   tag_first;
  logic [95:0][7:0]             word;
  logic [7:0][COLUMNS-1:0][7:0] selected;
  logic                         load_right;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_a        <= 1'b0;
      tile_b        <= 1'b0;
      tile_c        <= 1'b0;
      load          <= 1'b0;
      load_right    <= 1'b0;
      host_a        <= 1'b0;
      host_b        <= 1'b0;
      host_c        <= 1'b0;
      host_read_a   <= 1'b0;
      host_read_b   <= 1'b0;
      host_read_c   <= 1'b0;
      wt_ack_toggle <= 1'b0;
    end else begin
      tile_a        <= rd_valid && !host_start;
      tile_b        <= tile_a;
      tile_c        <= tile_b;
      load          <= tile_c;
      load_right    <= load;
      host_a        <= host_start;
      host_b        <= host_a;
      host_c        <= host_b;
      host_read_a   <= host_start && !wt_we;
      host_read_b   <= host_read_a;
      host_read_c   <= host_read_b;
      wt_ack_toggle <= wt_ack_toggle ^ host_c;
    end
  end

  always_ff @(posedge clk) begin
    half_a <= rd_half;
    half_b <= half_a;
    tag_a  <= rd_tag;
    tag_b  <= tag_a;
  end

  // CHANNEL REGISTER
  // Each macro's slice of the word loads through a gate beside that macro.
  logic [5:0][127:0] channel;

  for (genvar i = 0; i < 6; i++) begin : g_channel
    logic         channel_clk;
    logic [127:0] slice;

    clock_gate u_channel_gate (
      .clk    (clk),
      .en     (tile_b || host_read_b),
      .test_en(scan_en),
      .gclk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      slice <= macro_rdata[i];
    end

    assign channel[i] = slice;
  end

  assign word = channel;

  always_ff @(posedge clk) begin
    if (tile_b || host_read_b) begin
      half_c <= half_b;
      tag_c  <= tag_b;
    end
  end

  // HOST READ DATA
  // Lanes 24 to 31 lie outside the weight word and read as zero.
  logic [31:0][31:0] lanes;

  assign lanes = {256'd0, word};

  always_ff @(posedge clk) begin
    if (host_read_c) begin
      wt_rdata <= lanes[wt_rd_index];
    end
  end

  // TILE SELECT
  // Byte k*12+c of a word is row k, column c; with six columns the upper
  // half of the word holds a second tile.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (COLUMNS == 6 && half_c) begin
          selected[r][c] = word[r * 12 + c + 6];
        end else begin
          selected[r][c] = word[r * 12 + c];
        end
      end
    end
  end

  // TILE STAGES
  // Each stage loads only in the cycle that a tile read reaches it, so a host
  // read of the channel register leaves them as they are. Every column has its
  // own gates, which sit with the column. The right half loads one cycle after
  // the left, so its last stage holds the tile one cycle longer.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_tile_column
    logic            first_clk;
    logic            last_clk;
    logic [7:0][7:0] first;
    logic [7:0][7:0] last;

    clock_gate u_first_gate (
      .clk    (clk),
      .en     (tile_c),
      .test_en(scan_en),
      .gclk   (first_clk)
    );

    clock_gate u_last_gate (
      .clk    (clk),
      .en     (c < HALF ? load : load_right),
      .test_en(scan_en),
      .gclk   (last_clk)
    );

    always_ff @(posedge first_clk) begin
      for (int r = 0; r < 8; r++) begin
        first[r] <= selected[r][c];
      end
    end

    always_ff @(posedge last_clk) begin
      last <= first;
    end

    for (genvar r = 0; r < 8; r++) begin : g_row
      assign tile[r][c] = last[r];
    end
  end

  always_ff @(posedge clk) begin
    if (tile_c) begin
      tag_first <= tag_c;
    end
    if (load) begin
      tile_tag_left <= tag_first;
    end
    if (load_right) begin
      tile_tag_right <= tag_first;
    end
  end

endmodule
