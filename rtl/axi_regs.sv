// AXI4-Lite slave holding the configuration, status and weight staging registers.
module axi_regs
  import kiewa_pkg::*;
#(
  parameter int COLUMNS = 12
) (
  input  logic                          axi_clk,
  input  logic                          axi_rst_n,      // AXI handshake reset, synchronized
  input  logic                          core_clk,
  input  logic                          core_rst_n,     // core reset, synchronized on core_clk
  input  logic                          config_rst_n,   // core reset, synchronized on axi_clk

  // AXI4-LITE
  input  logic [15:2]                   axi_awaddr,
  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [31:0]                   axi_wdata,
  input  logic [3:0]                    axi_wstrb,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  output logic [1:0]                    axi_bresp,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  input  logic [15:2]                   axi_araddr,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  output logic [31:0]                   axi_rdata,
  output logic [1:0]                    axi_rresp,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,

  // CONFIGURATION
  output logic                          cfg_enable,
  output logic                          cfg_accept_all,
  output logic [2:0]                    cfg_in_shift,
  output logic [4:0]                    cfg_pt_pairs,
  output logic [1:0]                    cfg_pt_coinc_count,
  output logic [3:0]                    cfg_pt_coinc_window,
  output logic [6:0]                    cfg_pt_pre,
  output logic [31:0]                   cfg_pt_thresh0,
  output logic [31:0]                   cfg_pt_thresh1,
  output logic [31:0]                   cfg_pt_thresh2,
  output logic [23:0]                   cfg_score_thresh,
  output logic [2:0]                    cfg_num_layers,
  output layer_desc_t [LAYERS-1:0]      cfg_desc,

  // STATUS FROM THE CORE
  input  logic                          st_frozen,
  input  logic                          st_busy,
  input  logic                          st_readout,
  input  logic                          st_desc_error_pulse,
  input  logic                          st_decision_pulse,
  input  logic                          st_decision_accept,
  input  logic [23:0]                   st_last_score,
  input  logic [31:0]                   st_last_cycles,
  input  logic [31:0]                   cnt_cand,
  input  logic [31:0]                   cnt_busy,
  input  logic [31:0]                   cnt_stale,
  input  logic [31:0]                   cnt_taken,
  input  logic [31:0]                   cnt_accept,
  input  logic [31:0]                   cnt_reject,
  input  logic                          mbist_active,

  // WEIGHT ACCESS
  output logic                          wt_req_toggle,
  output logic                          wt_we,
  output logic [7:0]                    wt_word,
  output logic [WEIGHT_BITS-1:0]        wt_wdata,
  output logic [4:0]                    wt_rd_index,
  output logic                          force_request,
  input  logic                          wt_ack_toggle,
  input  logic                          wt_written,     // core_clk: the weight memory is writing the macros
  input  logic [31:0]                   wt_rdata,

  input  logic                          scan_en
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam int STAGE_WORDS = WEIGHT_BITS / 32;

  // Word addresses (byte address / 4) of the single registers
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CTRL = 14'h0001;
  localparam logic [13:0] ADDR_STATUS = 14'h0002;
  localparam logic [13:0] ADDR_IN_SHIFT = 14'h0003;
  localparam logic [13:0] ADDR_PT_PAIRS = 14'h0004;
  localparam logic [13:0] ADDR_PT_COINC = 14'h0005;
  localparam logic [13:0] ADDR_PT_PRE = 14'h0006;
  localparam logic [13:0] ADDR_PT_THRESH0 = 14'h0008;
  localparam logic [13:0] ADDR_PT_THRESH1 = 14'h0009;
  localparam logic [13:0] ADDR_PT_THRESH2 = 14'h000A;
  localparam logic [13:0] ADDR_SCORE_THRESH = 14'h000C;
  localparam logic [13:0] ADDR_NUM_LAYERS = 14'h000D;
  localparam logic [13:0] ADDR_COUNT_CAND = 14'h0010;
  localparam logic [13:0] ADDR_COUNT_BUSY = 14'h0011;
  localparam logic [13:0] ADDR_COUNT_STALE = 14'h0012;
  localparam logic [13:0] ADDR_COUNT_TAKEN = 14'h0013;
  localparam logic [13:0] ADDR_COUNT_ACCEPT = 14'h0014;
  localparam logic [13:0] ADDR_COUNT_REJECT = 14'h0015;
  localparam logic [13:0] ADDR_LAST_SCORE = 14'h0016;
  localparam logic [13:0] ADDR_LAST_CYCLES = 14'h0017;

  typedef enum logic [1:0] {
    IDLE,
    WEIGHT_WRITE,
    WEIGHT_READ
  } engine_state_t;

  // ADDRESS DECODE
  typedef struct packed {
    logic single;        // one of the registers below 0x100
    logic descriptor;
    logic weight;
  } decode_t;

  function automatic decode_t decode(input logic [13:0] word);
    decode = '0;
    if (word[13]) begin
      decode.weight = word[4:0] < 5'd24;
    end else if (word[13:6] == 8'h01) begin
      decode.descriptor = word[5:2] < 4'd5;
    end else begin
      unique case (word)
        ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_IN_SHIFT, ADDR_PT_PAIRS, ADDR_PT_COINC, ADDR_PT_PRE,
        ADDR_PT_THRESH0, ADDR_PT_THRESH1, ADDR_PT_THRESH2, ADDR_SCORE_THRESH, ADDR_NUM_LAYERS,
        ADDR_COUNT_CAND, ADDR_COUNT_BUSY, ADDR_COUNT_STALE, ADDR_COUNT_TAKEN, ADDR_COUNT_ACCEPT,
        ADDR_COUNT_REJECT, ADDR_LAST_SCORE, ADDR_LAST_CYCLES: begin
          decode.single = 1'b1;
        end
        default: begin
        end
      endcase
    end
  endfunction

  function automatic logic read_only(input logic [13:0] word);
    unique case (word)
      ADDR_ID, ADDR_STATUS, ADDR_COUNT_CAND, ADDR_COUNT_BUSY, ADDR_COUNT_STALE, ADDR_COUNT_TAKEN,
      ADDR_COUNT_ACCEPT, ADDR_COUNT_REJECT, ADDR_LAST_SCORE, ADDR_LAST_CYCLES: begin
        read_only = 1'b1;
      end
      default: begin
        read_only = 1'b0;
      end
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
  endfunction

  function automatic logic [31:0] descriptor_value(input layer_desc_t desc, input logic [1:0] field);
    descriptor_value = '0;
    unique case (field)
      2'd0: begin
        descriptor_value[6:0] = desc.cin;
        descriptor_value[14:8] = desc.cout;
        descriptor_value[18:16] = desc.stride;
        descriptor_value[22:20] = desc.pad;
      end
      2'd1: begin
        descriptor_value[9:0] = desc.lin;
        descriptor_value[25:16] = desc.lout;
      end
      2'd2: begin
        descriptor_value[7:0] = desc.wbase;
      end
      default: begin
        descriptor_value[7:0] = desc.mult;
        descriptor_value[12:8] = desc.shift;
        descriptor_value[16] = desc.relu;
      end
    endcase
  endfunction

  // Reserved descriptor bits are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic layer_desc_t descriptor_write(input layer_desc_t old, input logic [1:0] field,
                                                   input logic [31:0] data, input logic [3:0] strobe);
    descriptor_write = old;
    unique case (field)
      2'd0: begin
        if (strobe[0]) begin
          descriptor_write.cin = data[6:0];
        end
        if (strobe[1]) begin
          descriptor_write.cout = data[14:8];
        end
        if (strobe[2]) begin
          descriptor_write.stride = data[18:16];
        end
        if (strobe[2]) begin
          descriptor_write.pad = data[22:20];
        end
      end
      2'd1: begin
        if (strobe[0]) begin
          descriptor_write.lin[7:0] = data[7:0];
        end
        if (strobe[1]) begin
          descriptor_write.lin[9:8] = data[9:8];
        end
        if (strobe[2]) begin
          descriptor_write.lout[7:0] = data[23:16];
        end
        if (strobe[3]) begin
          descriptor_write.lout[9:8] = data[25:24];
        end
      end
      2'd2: begin
        if (strobe[0]) begin
          descriptor_write.wbase = data[7:0];
        end
      end
      default: begin
        if (strobe[0]) begin
          descriptor_write.mult = data[7:0];
        end
        if (strobe[1]) begin
          descriptor_write.shift = data[12:8];
        end
        if (strobe[2]) begin
          descriptor_write.relu = data[16];
        end
      end
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // CORE PULSES
  // A one-cycle core pulse is held for a second cycle so that exactly one axi_clk edge samples it.
  logic desc_error_held;
  logic decision_held;
  logic decision_accept_held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      desc_error_held <= 1'b0;
      decision_held <= 1'b0;
      decision_accept_held <= 1'b0;
    end else begin
      desc_error_held <= st_desc_error_pulse;
      decision_held <= st_decision_pulse;
      if (st_decision_pulse) begin
        decision_accept_held <= st_decision_accept;
      end
    end
  end

  logic desc_error_event;
  logic decision_event;
  logic decision_accept;

  assign desc_error_event = st_desc_error_pulse | desc_error_held;
  assign decision_event = st_decision_pulse | decision_held;
  assign decision_accept = st_decision_pulse ? st_decision_accept : decision_accept_held;

  // CHANNEL SLOTS
  logic        resets_released;
  logic        aw_open;
  logic        w_open;
  logic        ar_open;
  logic [13:0] write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [13:0] read_word;

  assign resets_released = axi_rst_n & config_rst_n;

  // Readies fall with either reset without waiting for an edge
  assign axi_awready = aw_open & resets_released;
  assign axi_wready = w_open & resets_released;
  assign axi_arready = ar_open & resets_released;

  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign ar_take = axi_arvalid & axi_arready;

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      write_word <= axi_awaddr[15:2];
    end
    if (w_take) begin
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (ar_take) begin
      read_word <= axi_araddr[15:2];
    end
  end

  // ENGINE
  engine_state_t state;
  logic          bvalid;
  logic          rvalid;
  logic          write_lost;      // core reset met this write before its response
  logic          commit_written;  // the weight memory has written the macros for this commit
  logic          read_lost;
  logic          weight_idle;
  logic          refused;
  decode_t       write_decode;
  decode_t       read_decode;
  logic          write_start;
  logic          read_start;
  logic          write_apply;
  logic          write_read_only;
  logic          write_writable;
  logic          write_commit;

  assign write_decode = decode(write_word);
  assign read_decode = decode(read_word);
  assign write_read_only = write_decode.single && read_only(write_word);
  assign write_writable = write_decode.weight || write_decode.descriptor || (write_decode.single && !write_read_only);
  assign write_commit = write_decode.weight && write_word[4:0] == 5'd23;
  assign weight_idle = wt_req_toggle == wt_ack_toggle;
  assign refused = st_busy | mbist_active;

  // Write first: a read waits while a whole write is present
  assign write_start = state == IDLE && !aw_open && !w_open && !bvalid && weight_idle;
  assign read_start = state == IDLE && !ar_open && !rvalid && weight_idle && !(!aw_open && !w_open);

  // A write takes effect only if it is legal and the core reset has not met it
  assign write_apply = write_start && write_writable && config_rst_n && !write_lost
                       && !((write_decode.descriptor || write_decode.weight) && refused);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      aw_open <= 1'b1;
      w_open <= 1'b1;
      ar_open <= 1'b1;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      write_lost <= 1'b0;
      read_lost <= 1'b0;
      commit_written <= 1'b0;
    end else begin
      // A commit met by the core reset is answered from whether its write reached the macros.
      if (state != WEIGHT_WRITE) begin
        commit_written <= 1'b0;
      end else if (wt_written) begin
        commit_written <= 1'b1;
      end

      if (aw_take) begin
        aw_open <= 1'b0;
      end
      if (w_take) begin
        w_open <= 1'b0;
      end
      if (ar_take) begin
        ar_open <= 1'b0;
      end
      if (axi_bvalid && axi_bready) begin
        bvalid <= 1'b0;
      end
      if (axi_rvalid && axi_rready) begin
        rvalid <= 1'b0;
      end

      // Loss marks
      if (!config_rst_n && (!aw_open || !w_open || state == WEIGHT_WRITE)) begin
        write_lost <= 1'b1;
      end
      if (!config_rst_n && (!ar_open || state == WEIGHT_READ)) begin
        read_lost <= 1'b1;
      end

      unique case (state)
        IDLE: begin
          if (write_start) begin
            aw_open <= 1'b1;
            w_open <= 1'b1;
            if (write_apply && write_commit) begin
              state <= WEIGHT_WRITE;
            end else begin
              bvalid <= 1'b1;
              write_lost <= 1'b0;
            end
          end else if (read_start) begin
            ar_open <= 1'b1;
            if (read_decode.weight && !refused && config_rst_n && !read_lost) begin
              state <= WEIGHT_READ;
            end else begin
              rvalid <= 1'b1;
              read_lost <= 1'b0;
            end
          end
        end
        WEIGHT_WRITE: begin
          if (weight_idle || !config_rst_n) begin
            state <= IDLE;
            bvalid <= 1'b1;
            write_lost <= 1'b0;
          end
        end
        WEIGHT_READ: begin
          if (weight_idle || !config_rst_n) begin
            state <= IDLE;
            rvalid <= 1'b1;
            read_lost <= 1'b0;
          end
        end
      endcase
    end
  end

  assign axi_bvalid = bvalid & axi_rst_n;
  assign axi_rvalid = rvalid & axi_rst_n;

  // RESPONSES
  logic [31:0] register_value;

  always_ff @(posedge axi_clk) begin
    if (write_start) begin
      axi_bresp <= (write_apply || write_read_only) ? OKAY : SLVERR;
    end else if (state == WEIGHT_WRITE && !config_rst_n) begin
      axi_bresp <= (commit_written || wt_written) ? OKAY : SLVERR;
    end

    if (read_start) begin
      if (read_decode.weight && !refused && config_rst_n && !read_lost) begin
        axi_rresp <= OKAY;
        axi_rdata <= '0;
      end else if (read_decode.single && config_rst_n && !read_lost) begin
        axi_rresp <= OKAY;
        axi_rdata <= register_value;
      end else if (read_decode.descriptor && !refused && config_rst_n && !read_lost) begin
        axi_rresp <= OKAY;
        axi_rdata <= register_value;
      end else begin
        axi_rresp <= SLVERR;
        axi_rdata <= '0;
      end
    end else if (state == WEIGHT_READ) begin
      if (!config_rst_n) begin
        axi_rresp <= SLVERR;
      end else if (weight_idle) begin
        axi_rdata <= wt_rdata;
      end
    end
  end

  // CONFIGURATION REGISTERS
  // These sit on axi_clk but belong to the core reset, never to axi_aresetn.
  logic       status_desc_error;
  logic       status_accept;
  logic [4:0] pairs_written;

  assign pairs_written = write_data[4:0];

  always_ff @(posedge axi_clk) begin
    if (!config_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_accept_all <= 1'b0;
      cfg_in_shift <= '0;
      cfg_pt_pairs <= 5'd4;
      cfg_pt_coinc_count <= 2'd1;
      cfg_pt_coinc_window <= 4'd1;
      cfg_pt_pre <= 7'd64;
      cfg_num_layers <= 3'd5;
      status_desc_error <= 1'b0;
      status_accept <= 1'b0;
    end else begin
      // STATUS is read-only apart from the W1C bit
      if (write_start && write_word == ADDR_STATUS && !write_lost && write_strobe[0] && write_data[3]) begin
        status_desc_error <= 1'b0;
      end
      if (desc_error_event) begin
        status_desc_error <= 1'b1;
      end
      if (decision_event) begin
        status_accept <= decision_accept;
      end

      if (write_apply && write_decode.single) begin
        unique case (write_word)
          ADDR_CTRL: begin
            if (write_strobe[0]) begin
              cfg_enable <= write_data[0];
              cfg_accept_all <= write_data[1];
            end
          end
          ADDR_IN_SHIFT: begin
            if (write_strobe[0]) begin
              cfg_in_shift <= write_data[2:0];
            end
          end
          ADDR_PT_PAIRS: begin
            if (write_strobe[0]) begin
              if (pairs_written < 5'd2) begin
                cfg_pt_pairs <= 5'd2;
              end else if (pairs_written > 5'd16) begin
                cfg_pt_pairs <= 5'd16;
              end else begin
                cfg_pt_pairs <= pairs_written;
              end
            end
          end
          ADDR_PT_COINC: begin
            if (write_strobe[0]) begin
              cfg_pt_coinc_count <= write_data[1:0];
            end
            if (write_strobe[1]) begin
              cfg_pt_coinc_window <= write_data[11:8];
            end
          end
          ADDR_PT_PRE: begin
            if (write_strobe[0]) begin
              cfg_pt_pre <= write_data[6:0];
            end
          end
          ADDR_NUM_LAYERS: begin
            if (write_strobe[0]) begin
              cfg_num_layers <= write_data[2:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // THRESHOLDS
  // The wide registers load through their own clock gates, which also open
  // for the reset.
  logic threshold0_clk;
  logic threshold1_clk;
  logic threshold2_clk;
  logic score_threshold_clk;

  clock_gate u_threshold0_gate (
    .clk    (axi_clk),
    .en     (!config_rst_n || (write_apply && write_decode.single && write_word == ADDR_PT_THRESH0)),
    .test_en(scan_en),
    .gclk   (threshold0_clk)
  );

  clock_gate u_threshold1_gate (
    .clk    (axi_clk),
    .en     (!config_rst_n || (write_apply && write_decode.single && write_word == ADDR_PT_THRESH1)),
    .test_en(scan_en),
    .gclk   (threshold1_clk)
  );

  clock_gate u_threshold2_gate (
    .clk    (axi_clk),
    .en     (!config_rst_n || (write_apply && write_decode.single && write_word == ADDR_PT_THRESH2)),
    .test_en(scan_en),
    .gclk   (threshold2_clk)
  );

  clock_gate u_score_threshold_gate (
    .clk    (axi_clk),
    .en     (!config_rst_n || (write_apply && write_decode.single && write_word == ADDR_SCORE_THRESH)),
    .test_en(scan_en),
    .gclk   (score_threshold_clk)
  );

  always_ff @(posedge threshold0_clk) begin
    if (!config_rst_n) begin
      cfg_pt_thresh0 <= '1;
    end else begin
      cfg_pt_thresh0 <= merge(cfg_pt_thresh0, write_data, write_strobe);
    end
  end

  always_ff @(posedge threshold1_clk) begin
    if (!config_rst_n) begin
      cfg_pt_thresh1 <= '1;
    end else begin
      cfg_pt_thresh1 <= merge(cfg_pt_thresh1, write_data, write_strobe);
    end
  end

  always_ff @(posedge threshold2_clk) begin
    if (!config_rst_n) begin
      cfg_pt_thresh2 <= '1;
    end else begin
      cfg_pt_thresh2 <= merge(cfg_pt_thresh2, write_data, write_strobe);
    end
  end

  always_ff @(posedge score_threshold_clk) begin
    if (!config_rst_n) begin
      cfg_score_thresh <= '0;
    end else begin
      cfg_score_thresh <= 24'(merge(32'(cfg_score_thresh), write_data, write_strobe));
    end
  end

  // LAYER DESCRIPTORS
  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    logic        layer_clk;
    layer_desc_t layer_desc;

    clock_gate u_layer_gate (
      .clk    (axi_clk),
      .en     (!config_rst_n || (write_apply && write_decode.descriptor && write_word[4:2] == 3'(l))),
      .test_en(scan_en),
      .gclk   (layer_clk)
    );

    always_ff @(posedge layer_clk) begin
      if (!config_rst_n) begin
        layer_desc <= '0;
      end else begin
        layer_desc <= descriptor_write(layer_desc, write_word[1:0], write_data, write_strobe);
      end
    end

    assign cfg_desc[l] = layer_desc;
  end

  // STAGING BUFFER AND WEIGHT REQUESTS
  logic [STAGE_WORDS-1:0][31:0] staging;
  logic                         weight_request;

  assign wt_wdata = staging;
  assign weight_request = (write_apply && write_commit)
                          || (read_start && read_decode.weight && !refused && config_rst_n && !read_lost);

  // The core reset clears the buffer from its second axi_clk edge on, by opening the gates
  // only then. Its first core edge is the last at which the weight memory can write the
  // macros, and it is at or before the first axi_clk edge, so the words stand still over
  // every write edge.
  logic reset_seen;     // config_rst_n was low at the last edge
  logic staging_clear;

  always_ff @(posedge axi_clk) begin
    reset_seen <= !config_rst_n;
  end

  assign staging_clear = !config_rst_n && reset_seen;

  // Each word of the buffer loads through its own clock gate.
  for (genvar j = 0; j < STAGE_WORDS; j++) begin : g_stage
    logic        stage_clk;
    logic [31:0] stage_word;

    clock_gate u_stage_gate (
      .clk    (axi_clk),
      .en     (staging_clear || (write_apply && write_decode.weight && write_word[4:0] == 5'(j))),
      .test_en(scan_en),
      .gclk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!config_rst_n) begin
        stage_word <= '0;
      end else begin
        stage_word <= merge(stage_word, write_data, write_strobe);
      end
    end

    assign staging[j] = stage_word;
  end

  always_ff @(posedge axi_clk) begin
    if (!config_rst_n) begin
      wt_req_toggle <= 1'b0;
    end else if (weight_request) begin
      wt_req_toggle <= !wt_req_toggle;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (weight_request) begin
      wt_we <= write_start;
      wt_word <= write_start ? write_word[12:5] : read_word[12:5];
      wt_rd_index <= read_word[4:0];
    end
  end

  // FORCED CANDIDATE
  // Set for one cycle by a CTRL write with bit 2 at 1, under the same terms as bits 1:0.
  always_ff @(posedge axi_clk) begin
    force_request <= write_apply && write_decode.single && write_word == ADDR_CTRL && write_strobe[0] && write_data[2];
  end

  // READ MULTIPLEXER
  always_comb begin
    register_value = '0;
    if (read_word[13:6] == 8'h01) begin
      for (int l = 0; l < LAYERS; l++) begin
        if (read_word[4:2] == 3'(l)) begin
          register_value = descriptor_value(cfg_desc[l], read_word[1:0]);
        end
      end
    end else begin
      unique case (read_word)
        ADDR_ID: register_value = {BLOCK_CODE, 8'(COLUMNS), REVISION};
        ADDR_CTRL: register_value[1:0] = {cfg_accept_all, cfg_enable};
        ADDR_STATUS: register_value[4:0] = {status_accept, status_desc_error, st_readout, st_busy, st_frozen};
        ADDR_IN_SHIFT: register_value[2:0] = cfg_in_shift;
        ADDR_PT_PAIRS: register_value[4:0] = cfg_pt_pairs;
        ADDR_PT_COINC: register_value[11:0] = {cfg_pt_coinc_window, 6'd0, cfg_pt_coinc_count};
        ADDR_PT_PRE: register_value[6:0] = cfg_pt_pre;
        ADDR_PT_THRESH0: register_value = cfg_pt_thresh0;
        ADDR_PT_THRESH1: register_value = cfg_pt_thresh1;
        ADDR_PT_THRESH2: register_value = cfg_pt_thresh2;
        ADDR_SCORE_THRESH: register_value[23:0] = cfg_score_thresh;
        ADDR_NUM_LAYERS: register_value[2:0] = cfg_num_layers;
        ADDR_COUNT_CAND: register_value = cnt_cand;
        ADDR_COUNT_BUSY: register_value = cnt_busy;
        ADDR_COUNT_STALE: register_value = cnt_stale;
        ADDR_COUNT_TAKEN: register_value = cnt_taken;
        ADDR_COUNT_ACCEPT: register_value = cnt_accept;
        ADDR_COUNT_REJECT: register_value = cnt_reject;
        ADDR_LAST_SCORE: register_value = {{8{st_last_score[23]}}, st_last_score};
        ADDR_LAST_CYCLES: register_value = st_last_cycles;
        default: begin
        end
      endcase
    end
  end

endmodule
