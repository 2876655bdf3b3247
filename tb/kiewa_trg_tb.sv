`timescale 1ns/1ps

module kiewa_trg_tb;

  // REGISTER MAP
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0004;
  localparam logic [15:0] A_STATUS = 16'h0008;
  localparam logic [15:0] A_IN_SHIFT = 16'h000C;
  localparam logic [15:0] A_PT_PAIRS = 16'h0010;
  localparam logic [15:0] A_PT_COINC = 16'h0014;
  localparam logic [15:0] A_PT_PRE = 16'h0018;
  localparam logic [15:0] A_PT_THRESH = 16'h0020;
  localparam logic [15:0] A_SCORE_THRESH = 16'h0030;
  localparam logic [15:0] A_NUM_LAYERS = 16'h0034;
  localparam logic [15:0] A_COUNT_CAND = 16'h0040;
  localparam logic [15:0] A_COUNT_BUSY = 16'h0044;
  localparam logic [15:0] A_COUNT_STALE = 16'h0048;
  localparam logic [15:0] A_COUNT_TAKEN = 16'h004C;
  localparam logic [15:0] A_COUNT_ACCEPT = 16'h0050;
  localparam logic [15:0] A_COUNT_REJECT = 16'h0054;
  localparam logic [15:0] A_LAST_SCORE = 16'h0058;
  localparam logic [15:0] A_LAST_CYCLES = 16'h005C;
  localparam logic [15:0] A_DESC = 16'h0100;
  localparam logic [15:0] A_WEIGHT = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h6B74_0C03;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h26B7_4001;

  // TIMING RULES
  // Inputs are taken from the third rising edge after core_rst_n rises (two synchronizer stages).
  localparam int TAKE_DELAY = 3;
  // trig_flag is launched by the eighth edge after the edge that took the completing pair.
  localparam int TRIGGER_LATENCY = 8;
  localparam int THRU_LATENCY = 3;
  // A forcing write to CTRL is applied at the rising edge of axi_aclk after its W handshake, and
  // trig_flag is launched by the third edge of core_clk after that.
  localparam int FORCE_LATENCY = 5;
  localparam int FORCE_TO_PAIR = 3;     // the forced candidate joins the pair of edge handshake - 3

  // TRACE GEOMETRY
  localparam int RING = 768;
  localparam int WIN = 128;
  localparam int CAP = 128;
  localparam int MAXW = 32768;
  localparam int BEATS = 193;

  // candidate outcomes as the case files code them
  localparam int TAKEN = 0;
  localparam int BUSY = 1;
  localparam int STALE = 2;
  localparam int DISABLED = 3;
  localparam int MBIST = 4;             // the bench's own code, for a candidate while MBIST selects the memories

  // window states of the model
  localparam int W_IDLE = 0;
  localparam int W_FILL = 1;
  localparam int W_HELD = 2;

  // ADC stimulus
  localparam int ADC_OFF = 0;
  localparam int ADC_NOISE = 1;
  localparam int ADC_CASE = 2;

  // DUT PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic [71:0]  adc_data;
  logic         adc_valid;
  logic [255:0] thru_in_data;
  logic         thru_in_valid;
  logic [255:0] thru_out_data;
  logic         thru_out_valid;
  logic [127:0] ro_data;
  logic         ro_valid;
  logic         ro_last;
  logic         ro_ready;
  logic         trig_flag;
  logic [2:0]   trig_pol;
  logic         axi_aclk;
  logic         axi_aresetn;
  logic [15:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [15:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  kiewa_trg dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .thru_in_data   (thru_in_data),
    .thru_in_valid  (thru_in_valid),
    .thru_out_data  (thru_out_data),
    .thru_out_valid (thru_out_valid),
    .ro_data        (ro_data),
    .ro_valid       (ro_valid),
    .ro_last        (ro_last),
    .ro_ready       (ro_ready),
    .trig_flag      (trig_flag),
    .trig_pol       (trig_pol),
    .axi_aclk       (axi_aclk),
    .axi_aresetn    (axi_aresetn),
    .axi_awaddr     (axi_awaddr),
    .axi_awprot     (axi_awprot),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arprot     (axi_arprot),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH DRIVERS
  logic pre_core;                       // high for the last picosecond before each rising edge of core_clk
  logic pre_axi;                        // the same, before rising edges of axi_aclk only

  kiewa_tb_axi u_axi (
    .core_clk (core_clk),
    .aclk     (axi_aclk),
    .aresetn  (axi_aresetn),
    .pre_axi  (pre_axi),
    .awaddr   (axi_awaddr),
    .awprot   (axi_awprot),
    .awvalid  (axi_awvalid),
    .awready  (axi_awready),
    .wdata    (axi_wdata),
    .wstrb    (axi_wstrb),
    .wvalid   (axi_wvalid),
    .wready   (axi_wready),
    .bresp    (axi_bresp),
    .bvalid   (axi_bvalid),
    .bready   (axi_bready),
    .araddr   (axi_araddr),
    .arprot   (axi_arprot),
    .arvalid  (axi_arvalid),
    .arready  (axi_arready),
    .rdata    (axi_rdata),
    .rresp    (axi_rresp),
    .rvalid   (axi_rvalid),
    .rready   (axi_rready)
  );

  kiewa_tb_tap u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  kiewa_tb_thru #(
    .LATENCY    (THRU_LATENCY),
    .TAKE_DELAY (TAKE_DELAY)
  ) u_thru (
    .core_clk   (core_clk),
    .pre_core   (pre_core),
    .core_rst_n (core_rst_n),
    .in_data    (thru_in_data),
    .in_valid   (thru_in_valid),
    .out_data   (thru_out_data),
    .out_valid  (thru_out_valid)
  );

  // RUN STATE
  string  test_name;
  bit     started = 1'b0;               // the run's own process may begin
  int     errors;
  bit     armed;                        // output checks run once a reset has acted
  real    period_ns;
  longint watchdog_ns;
  int     columns;

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(input string message);
    $display("[%0t] %s", $time, message);
  endfunction

  // CLOCKS
  // axi_aclk toggles on every rising edge of core_clk, so its rising edges fall on every other one.
  bit     clock_hold;                   // stop both clocks low before the next rising edge of axi_aclk
  bit     clocks_stopped;
  longint core_edges;
  bit     axi_parity;                   // core_edges[0] after each rising edge of axi_aclk

  initial begin
    core_clk = 1'b0;
    axi_aclk = 1'b0;
    pre_core = 1'b0;
    pre_axi = 1'b0;
    clock_hold = 1'b0;
    clocks_stopped = 1'b0;
    core_edges = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    forever begin
      #(period_ns / 2.0 - 0.001);
      if (clock_hold && axi_aclk == 1'b0) begin
        clocks_stopped = 1'b1;
        #0.001;
      end else begin
        clocks_stopped = 1'b0;
        if (axi_aclk == 1'b0)
          pre_axi = 1'b1;
        pre_core = 1'b1;
        #0.001;
        pre_core = 1'b0;
        pre_axi = 1'b0;
        core_clk = 1'b1;
        axi_aclk = ~axi_aclk;
        core_edges++;
        if (axi_aclk)
          axi_parity = core_edges[0];
        #(period_ns / 2.0);
        core_clk = 1'b0;
      end
    end
  end

  task automatic core_cycles(input int n);
    repeat (n) @(negedge core_clk);
  endtask

  // falling edge of core_clk ahead of a rising edge of axi_aclk
  task automatic axi_point();
    do @(negedge core_clk); while (axi_aclk !== 1'b0);
  endtask

  // falling edge of core_clk while axi_aclk is high, so that a request started here meets the next rising edge
  task automatic axi_release_point();
    do @(negedge core_clk); while (axi_aclk !== 1'b1);
  endtask

  // WATCHDOG
  initial begin
    watchdog_ns = 250_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // MODEL STATE
  int          core_up;                 // edges sampled with core_rst_n high, saturating
  int          take_delay;              // TAKE_DELAY, or 1 where test mode bypasses the synchronizers
  longint      mcycle;                  // edges taken since the core reset ended
  longint      pairs_taken;
  longint      words_written;
  logic [11:0] pending [3][2];
  logic [63:0] ring [3][RING];
  int          word_pos [MAXW];
  int          word_cnt [MAXW];
  int          word_cnt_max [MAXW];     // above word_cnt where words just after MBIST may have been lost
  int          plan_pos;                // place of the next word, decided when the last one was written
  int          plan_cnt;
  int          plan_cnt_max;
  longint      squares [3][32];
  int          square_head;
  longint      held_until [3];
  int          held_before;

  int          win_state;
  longint      win_release_edge;        // edge that releases the held window, -1 until known
  longint      win_first_word;
  longint      win_cand_word;
  int          win_first_pos;
  int          win_pol;
  int          win_pre;
  logic [15:0] win_taken;
  logic [15:0] win_busy;
  logic [15:0] win_stale;
  int          windows_taken;
  int          windows_frozen;
  int          windows_released;
  realtime     freeze_time;
  longint      freeze_edge;              // edge that wrote the last word of the window frozen last

  longint      n_cand;
  longint      n_busy;
  longint      n_stale;
  longint      n_taken;
  longint      n_accept;
  longint      n_reject;
  logic [23:0] m_last_score;
  bit          m_last_accept;
  bit          m_desc_error;
  logic [23:0] m_prior_score;            // decision before the window held now, as the registers show it
  bit          m_prior_accept;
  bit          m_prior_error;
  longint      m_prior_accepts;
  longint      m_prior_rejects;
  bit          m_result_error;           // result of the window held now
  bit          m_result_accept;
  logic [23:0] m_result_score;

  longint      cand_cycle [$];           // every candidate of the run, for the case comparison
  int          cand_outcome [$];
  int          cand_pol [$];
  longint      cand_word [$];

  // forcing writes to CTRL, planned ahead of their handshakes
  longint      force_edge [$];           // edge whose pair a forced candidate joins
  longint      ctrl_edge [$];            // edge from which candidates see a forcing write's bits 1:0
  logic [31:0] ctrl_value [$];
  bit          m_mbist;                  // MBIST select has reached the core
  bit          lost_open;                // MBIST select set and not yet cleared
  realtime     lost_from;                // words completed from here to lost_to are lost
  realtime     lost_to;
  realtime     lost_maybe;               // and up to here they may be lost
  longint      flag_due [$];             // candidates whose trig_flag is still to come
  int          flag_pol [$];
  int          flags_seen;
  int          latency_max;
  int          latency_min;

  // readout
  logic [127:0] exp_beat [BEATS];
  bit          exp_ready;                // expected beats of an accepted window are known
  int          ro_beat;                  // next beat of the window under way
  int          ro_windows;               // windows read out completely
  int          ro_beats_total;
  int          ro_stalls;
  logic        ro_hold;                  // beat offered and not taken at the last edge
  logic [127:0] ro_hold_data;
  logic        ro_hold_last;
  longint      rate_first;               // edge that offered beat 0 of the window under way, -1 for none
  bit          rate_ready;               // ro_ready high at every edge since then
  int          rate_adc;                 // edges since then with adc_valid high
  int          rate_cycles [$];          // per window, edges from beat 0 offered to beat 192 taken
  bit          rate_ready_all [$];
  int          rate_adc_high [$];

  // classifier
  logic signed [7:0] act [2][4096];
  bit          act_written [2][512];

  typedef struct packed {
    int cin;
    int cout;
    int stride;
    int pad;
    int lin;
    int lout;
    int wbase;
    int mult;
    int shift;
    int relu;
  } layer_t;

  // case files
  string       case_name;
  bit          case_active;
  int          case_lines;
  logic [47:0] case_prog [64];
  logic [767:0] case_weights [256];
  logic [72:0] case_adc [2048];
  logic [39:0] case_trig [8];
  logic [127:0] case_readout [BEATS];
  logic [31:0] case_summary [20];
  logic [31:0] case_force [8];
  int          case_forces;
  longint      case_first_edge;          // edge that takes stream index 0

  // ADC stimulus
  int     adc_mode;
  int     adc_valid_pct;
  int     noise_amp;
  longint pulse_at [$];                 // first pair of each pulse
  int     pulse_len [$];
  int     pulse_amp [$];
  int     pulse_mask [$];
  longint case_start;

  // readout sink
  int ro_ready_pct;
  int ro_stall_pct;                     // chance per cycle that a long stall starts
  int ro_stall_left;
  bit ro_keep_last;                     // hold the last beat until ro_let_last, or take it at ro_last_at
  bit ro_let_last;
  longint ro_last_at;                   // edge that takes the held last beat, -1 for none
  longint ro_last_edge;                 // edge that took the last beat of the last window

  bit          trst_released;
  logic        core_rst_seen;            // core_rst_n was low at the last edge

  // SHADOW REGISTERS
  logic [31:0] reg_ctrl;
  logic [31:0] reg_in_shift;
  logic [31:0] reg_pt_pairs;
  logic [31:0] reg_pt_coinc;
  logic [31:0] reg_pt_pre;
  logic [31:0] reg_thresh [3];
  logic [31:0] reg_score_thresh;
  logic [31:0] reg_num_layers;
  logic [31:0] reg_desc [5][4];
  logic [7:0]  stage [96];
  logic [7:0]  wmem [256][96];
  bit          wmem_known [256];

  function automatic void shadow_reset();
    reg_ctrl = 0;
    reg_in_shift = 0;
    reg_pt_pairs = 4;
    reg_pt_coinc = 32'h0101;
    reg_pt_pre = 64;
    for (int p = 0; p < 3; p++)
      reg_thresh[p] = 32'hFFFF_FFFF;
    reg_score_thresh = 0;
    reg_num_layers = 5;
    for (int l = 0; l < 5; l++)
      for (int i = 0; i < 4; i++)
        reg_desc[l][i] = 0;
    for (int b = 0; b < 96; b++)
      stage[b] = 8'h00;
  endfunction

  function automatic logic [31:0] strobe_merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] merged;
    merged = old;
    for (int b = 0; b < 4; b++)
      if (strb[b])
        merged[8 * b +: 8] = data[8 * b +: 8];
    return merged;
  endfunction

  // every address that the register map defines
  function automatic bit in_map(input logic [15:0] addr);
    if (addr[1:0] != 0)
      return 1'b0;
    if (addr[15])
      return addr[6:2] < 24;
    if (addr <= A_PT_PRE)
      return 1'b1;
    if (addr >= A_PT_THRESH && addr <= A_PT_THRESH + 8)
      return 1'b1;
    if (addr == A_SCORE_THRESH || addr == A_NUM_LAYERS)
      return 1'b1;
    if (addr >= A_COUNT_CAND && addr <= A_LAST_CYCLES)
      return 1'b1;
    if (addr >= A_DESC && addr < A_DESC + 16 * 5)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] desc_mask(input int field);
    case (field)
      0: return 32'h0077_7F7F;
      1: return 32'h03FF_03FF;
      2: return 32'h0000_00FF;
      default: return 32'h0001_1FFF;
    endcase
  endfunction

  function automatic int clamp_pairs(input int value);
    if (value < 2)
      return 2;
    if (value > 16)
      return 16;
    return value;
  endfunction

  // effect of a write that ended OKAY
  function automatic void shadow_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] merged;
    int t;
    int j;
    if (addr[15]) begin
      t = addr[14:7];
      j = addr[6:2];
      for (int b = 0; b < 4; b++)
        if (strb[b])
          stage[4 * j + b] = data[8 * b +: 8];
      if (j == 23) begin
        for (int b = 0; b < 96; b++)
          wmem[t][b] = stage[b];
        wmem_known[t] = 1'b1;
      end
      return;
    end
    case (addr)
      A_CTRL:
        reg_ctrl = strobe_merge(reg_ctrl, data, strb) & 32'h3;
      A_STATUS:
        if (strb[0] && data[3])
          m_desc_error = 1'b0;
      A_IN_SHIFT:
        reg_in_shift = strobe_merge(reg_in_shift, data, strb) & 32'h7;
      A_PT_PAIRS: begin
        merged = strobe_merge(reg_pt_pairs, data, strb);
        reg_pt_pairs = clamp_pairs(int'(merged[4:0]));
      end
      A_PT_COINC:
        reg_pt_coinc = strobe_merge(reg_pt_coinc, data, strb) & 32'h0F03;
      A_PT_PRE:
        reg_pt_pre = strobe_merge(reg_pt_pre, data, strb) & 32'h7F;
      A_PT_THRESH, A_PT_THRESH + 4, A_PT_THRESH + 8:
        reg_thresh[(addr - A_PT_THRESH) / 4] = strobe_merge(reg_thresh[(addr - A_PT_THRESH) / 4], data, strb);
      A_SCORE_THRESH:
        reg_score_thresh = strobe_merge(reg_score_thresh, data, strb) & 32'h00FF_FFFF;
      A_NUM_LAYERS:
        reg_num_layers = strobe_merge(reg_num_layers, data, strb) & 32'h7;
      default:
        if (addr >= A_DESC && addr < A_DESC + 80)
          reg_desc[(addr - A_DESC) / 16][addr[3:2]] =
              strobe_merge(reg_desc[(addr - A_DESC) / 16][addr[3:2]], data, strb) & desc_mask(addr[3:2]);
    endcase
  endfunction

  // expected value of a readable register, with known at 0 where the bench cannot predict it
  function automatic logic [31:0] shadow_read(input logic [15:0] addr, output bit known);
    known = 1'b1;
    if (addr[15]) begin
      known = wmem_known[addr[14:7]];
      return {wmem[addr[14:7]][4 * addr[6:2] + 3], wmem[addr[14:7]][4 * addr[6:2] + 2],
              wmem[addr[14:7]][4 * addr[6:2] + 1], wmem[addr[14:7]][4 * addr[6:2]]};
    end
    case (addr)
      A_ID: return {ID_VALUE[31:16], 8'(columns), ID_VALUE[7:0]};
      A_CTRL: return reg_ctrl;
      A_IN_SHIFT: return reg_in_shift;
      A_PT_PAIRS: return reg_pt_pairs;
      A_PT_COINC: return reg_pt_coinc;
      A_PT_PRE: return reg_pt_pre;
      A_PT_THRESH: return reg_thresh[0];
      A_PT_THRESH + 4: return reg_thresh[1];
      A_PT_THRESH + 8: return reg_thresh[2];
      A_SCORE_THRESH: return reg_score_thresh;
      A_NUM_LAYERS: return reg_num_layers;
      A_COUNT_CAND: return 32'(n_cand);
      A_COUNT_BUSY: return 32'(n_busy);
      A_COUNT_STALE: return 32'(n_stale);
      A_COUNT_TAKEN: return 32'(n_taken);
      A_COUNT_ACCEPT: return 32'(n_accept);
      A_COUNT_REJECT: return 32'(n_reject);
      A_LAST_SCORE: return {{8{m_last_score[23]}}, m_last_score};
      default: begin
        if (addr >= A_DESC && addr < A_DESC + 80)
          return reg_desc[(addr - A_DESC) / 16][addr[3:2]];
        known = 1'b0;
        return 0;
      end
    endcase
  endfunction

  // TRACE AND PRE-TRIGGER MODEL
  function automatic void model_reset();
    mcycle = 0;
    pairs_taken = 0;
    words_written = 0;
    square_head = 0;
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < 32; i++)
        squares[p][i] = 0;
      held_until[p] = -1;
    end
    held_before = 0;
    win_state = W_IDLE;
    win_release_edge = -1;
    n_cand = 0;
    n_busy = 0;
    n_stale = 0;
    n_taken = 0;
    n_accept = 0;
    n_reject = 0;
    m_last_score = 0;
    m_last_accept = 1'b0;
    m_desc_error = 1'b0;
    m_prior_score = 0;
    m_prior_accept = 1'b0;
    m_prior_error = 1'b0;
    m_prior_accepts = 0;
    m_prior_rejects = 0;
    flag_due.delete();
    flag_pol.delete();
    force_edge.delete();
    ctrl_edge.delete();
    ctrl_value.delete();
    exp_ready = 1'b0;
    ro_beat = 0;
    ro_hold = 1'b0;
  endfunction

  // The writer places the next word, and decides whether it jumps over the frozen window, when it
  // writes the word before.
  function automatic void next_place(output int pos, output int cnt, output int cnt_max);
    if (words_written == 0) begin
      pos = 0;
      cnt = 0;
      cnt_max = 0;
      return;
    end
    pos = plan_pos;
    cnt = plan_cnt;
    cnt_max = plan_cnt_max;
  endfunction

  // MBIST select at the core, from the edge of the update that sets or clears it
  function automatic void select_update(input bit select, input realtime update);
    if (select && !lost_open) begin
      lost_open = 1'b1;
      lost_from = update - period_ns;
      for (int p = 0; p < 3; p++)
        for (int i = 0; i < RING; i++)
          ring[p][i] = 'x;
    end else if (!select && lost_open) begin
      lost_open = 1'b0;
      lost_to = update;
      lost_maybe = update + 5 * period_ns;
    end
  endfunction

  function automatic void write_word(input logic [11:0] late [3][2]);
    int pos;
    int cnt;
    int cnt_max;
    longint k;
    realtime edge_time;
    bit lost;
    bit maybe_lost;
    k = words_written;
    next_place(pos, cnt, cnt_max);

    // Select reaches the core within three cycles of its update, so words near either end may or may not be lost.
    edge_time = $realtime + 0.001;
    lost = edge_time >= lost_from && (lost_open || edge_time <= lost_to);
    maybe_lost = !lost_open && edge_time > lost_to && edge_time <= lost_maybe;
    for (int p = 0; p < 3; p++)
      ring[p][pos] = (lost || maybe_lost) ? 'x : {16'(2 * k), late[p][1], late[p][0], pending[p][1], pending[p][0]};
    word_pos[k % MAXW] = pos;
    word_cnt[k % MAXW] = cnt;
    word_cnt_max[k % MAXW] = cnt_max;
    words_written++;
    if (win_state == W_FILL && k == win_first_word + WIN - 1)
      freeze();

    plan_pos = (pos + 1) % RING;
    if (win_state == W_HELD && plan_pos == win_first_pos) begin
      plan_pos = (plan_pos + WIN) % RING;
      plan_cnt = 0;
      plan_cnt_max = 0;
    end else begin
      plan_cnt = (lost || maybe_lost) ? 0 : (cnt + 1 > CAP) ? CAP : cnt + 1;
      plan_cnt_max = lost ? 0 : (cnt_max + 1 > CAP) ? CAP : cnt_max + 1;
    end
  endfunction

  // pairs_before counts the pairs taken ahead of the candidate's cycle, so the candidate word is the word
  // of that cycle's pair, or without one the word that the next pair enters.
  function automatic void take_or_drop(input int pol, input longint pairs_before);
    longint k;
    int pos;
    int cnt;
    int cnt_max;
    int outcome;
    k = pairs_before / 2;
    if (k < words_written) begin
      pos = word_pos[k % MAXW];
      cnt = word_cnt[k % MAXW];
      cnt_max = word_cnt_max[k % MAXW];
    end else begin
      next_place(pos, cnt, cnt_max);
    end
    if (cnt < int'(reg_pt_pre) && cnt_max >= int'(reg_pt_pre) && reg_ctrl[0] && !m_mbist && win_state == W_IDLE)
      fail($sformatf("bench: candidate word %0d has %0d to %0d contiguous words after MBIST, PT_PRE %0d", k, cnt,
                     cnt_max, reg_pt_pre));
    n_cand++;
    if (!reg_ctrl[0]) begin
      outcome = DISABLED;
    end else if (m_mbist) begin
      outcome = MBIST;
    end else if (win_state != W_IDLE) begin
      outcome = BUSY;
      n_busy++;
    end else if (cnt < int'(reg_pt_pre)) begin
      outcome = STALE;
      n_stale++;
    end else begin
      outcome = TAKEN;
      n_taken++;
      win_taken = 16'(n_taken);
      win_busy = 16'(n_busy);
      win_stale = 16'(n_stale);
      win_first_pos = (pos - int'(reg_pt_pre) + RING) % RING;
      win_first_word = k - reg_pt_pre;
      win_cand_word = k;
      win_pol = pol;
      win_pre = reg_pt_pre;
      win_state = W_FILL;
      win_release_edge = -1;
      windows_taken++;
      if (win_first_word + WIN <= words_written)
        freeze();
    end
    cand_cycle.push_back(mcycle);
    cand_outcome.push_back(outcome);
    cand_pol.push_back(pol);
    cand_word.push_back(k);
  endfunction

  function automatic void model_step(input bit valid, input logic [71:0] data);
    logic [11:0] now [3][2];
    longint energy;
    longint pairs_before;
    longint edge_now;
    bit forced;
    int length;
    int window;
    int count;
    int number;
    int held;

    // a release due at this edge, and forcing writes that have reached it
    edge_now = core_edges + 1;
    if (win_state == W_HELD && win_release_edge >= 0 && edge_now >= win_release_edge)
      model_release();
    while (ctrl_edge.size() > 0 && ctrl_edge[0] <= edge_now) begin
      reg_ctrl = ctrl_value.pop_front();
      void'(ctrl_edge.pop_front());
    end
    forced = 1'b0;
    while (force_edge.size() > 0 && force_edge[0] <= edge_now) begin
      if (force_edge[0] == edge_now)
        forced = 1'b1;
      else
        fail($sformatf("bench: forced candidate of edge %0d planned where the model does not step", force_edge[0]));
      void'(force_edge.pop_front());
    end
    pairs_before = pairs_taken;

    length = 2 * int'(reg_pt_pairs);
    window = (reg_pt_coinc[11:8] == 0) ? 1 : int'(reg_pt_coinc[11:8]);
    count = (reg_pt_coinc[1:0] == 0) ? 1 : int'(reg_pt_coinc[1:0]);
    if (valid) begin
      for (int p = 0; p < 3; p++) begin
        now[p][0] = data[24 * p +: 12];
        now[p][1] = data[24 * p + 12 +: 12];
      end
      if (pairs_taken % 2 == 0)
        pending = now;
      else
        write_word(now);
      pairs_taken++;
      for (int i = 0; i < 2; i++) begin
        for (int p = 0; p < 3; p++)
          squares[p][square_head] = longint'($signed(now[p][i])) * longint'($signed(now[p][i]));
        square_head = (square_head + 1) % 32;
      end
      for (int p = 0; p < 3; p++) begin
        energy = 0;
        for (int i = 1; i <= length; i++)
          energy += squares[p][(square_head - i + 32) % 32];
        if (energy > longint'(reg_thresh[p]))
          held_until[p] = mcycle + window - 1;
      end
    end
    held = 0;
    number = 0;
    for (int p = 0; p < 3; p++) begin
      if (held_until[p] >= mcycle) begin
        held |= 1 << p;
        number++;
      end
    end
    if (number >= count && held_before < count) begin
      flag_due.push_back(mcycle + TRIGGER_LATENCY + 1);
      flag_pol.push_back(held);
      take_or_drop(held, pairs_before);
    end else if (forced) begin
      flag_due.push_back(mcycle + TRIGGER_LATENCY + 1);
      flag_pol.push_back(0);
      take_or_drop(0, pairs_before);
    end
    held_before = number;
  endfunction

  function automatic void model_release();
    if (win_state != W_HELD)
      fail("model: a window was released that the model does not hold");
    win_state = W_IDLE;
    win_release_edge = -1;
    windows_released++;
  endfunction

  // trig_flag against the candidates of the model
  function automatic void flag_check();
    int latency;
    while (flag_due.size() > 0 && mcycle > flag_due[0] + 4) begin
      fail($sformatf("no trig_flag for the candidate taken at model cycle %0d", flag_due[0] - TRIGGER_LATENCY - 1));
      void'(flag_due.pop_front());
      void'(flag_pol.pop_front());
    end
    if (trig_flag !== 1'b0 && trig_flag !== 1'b1) begin
      fail("trig_flag unknown");
    end else if (trig_flag === 1'b1) begin
      if (flag_due.size() == 0 || mcycle < flag_due[0] - 4) begin
        fail($sformatf("trig_flag at model cycle %0d without a candidate", mcycle));
      end else begin
        latency = int'(mcycle - flag_due[0]) + TRIGGER_LATENCY;
        flags_seen++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
        check(latency == TRIGGER_LATENCY,
              $sformatf("trig_flag latency %0d cycles, specified %0d", latency, TRIGGER_LATENCY));
        check(trig_pol === 3'(flag_pol[0]),
              $sformatf("trig_pol %b, expected %b", trig_pol, 3'(flag_pol[0])));
        void'(flag_due.pop_front());
        void'(flag_pol.pop_front());
      end
    end
  endfunction

  // readout port at one edge
  function automatic void readout_sample();
    if (ro_valid !== 1'b0 && ro_valid !== 1'b1) begin
      fail("ro_valid unknown");
      return;
    end
    if (ro_hold) begin
      if (ro_valid !== 1'b1)
        fail($sformatf("ro_valid fell before beat %0d was taken", ro_beat));
      else if (ro_data !== ro_hold_data || ro_last !== ro_hold_last)
        fail($sformatf("ro_data or ro_last changed while beat %0d waited for ro_ready", ro_beat));
    end
    if (ro_valid === 1'b1 && ro_last !== 1'b0 && ro_last !== 1'b1)
      fail("ro_last unknown with ro_valid");
    if (ro_valid === 1'b1 && ro_ready === 1'b1) begin
      ro_beats_total++;
      if (!exp_ready) begin
        fail($sformatf("readout beat %0d without an accepted window: %h", ro_beat, ro_data));
      end else if (ro_data !== exp_beat[ro_beat]) begin
        fail($sformatf("readout beat %0d: %h, expected %h", ro_beat, ro_data, exp_beat[ro_beat]));
      end
      check(ro_last === (ro_beat == BEATS - 1),
            $sformatf("ro_last %b on beat %0d", ro_last, ro_beat));
      // The window is released at the edge after its last beat is taken.
      if (ro_beat == BEATS - 1) begin
        ro_beat = 0;
        ro_windows++;
        ro_last_edge = core_edges + 1;
        exp_ready = 1'b0;
        if (win_state != W_HELD)
          fail("model: a window was read out that the model does not hold");
        win_release_edge = core_edges + 2;
      end else begin
        ro_beat++;
      end
    end else if (ro_valid === 1'b1) begin
      ro_stalls++;
    end
    ro_hold = (ro_valid === 1'b1) && (ro_ready !== 1'b1);
    ro_hold_data = ro_data;
    ro_hold_last = ro_last;
  endfunction

  always @(posedge pre_core) begin
    if (core_rst_n !== 1'b1) begin
      core_up = 0;
      model_reset();
      if (armed && core_edges > 0) begin
        check(ro_valid === 1'b0, "ro_valid high during core reset");
        check(!(ro_valid === 1'b1 && ro_ready === 1'b1), "readout beat taken during core reset");
      end
    end else begin
      if (core_up < 1000)
        core_up++;
      if (core_up >= take_delay) begin
        if (armed)
          readout_sample();
        model_step(adc_valid === 1'b1, adc_data);
        if (armed) begin
          flag_check();
        end else begin
          flag_due.delete();
          flag_pol.delete();
        end
        mcycle++;
      end else if (armed) begin
        check(ro_valid === 1'b0, "ro_valid high while the core reset synchronizer releases");
        check(trig_flag === 1'b0, "trig_flag high while the core reset synchronizer releases");
      end
    end
  end

  // readout rate
  // A window counts from the first edge with ro_valid high to the edge that takes ro_last, both included.
  // ro_valid may drop between beats, so only a core reset ends the count early.
  always @(posedge pre_core) begin
    if (core_rst_n !== 1'b1) begin
      rate_first = -1;
    end else if (rate_first >= 0 || ro_valid === 1'b1) begin
      if (rate_first < 0) begin
        rate_first = core_edges;
        rate_ready = 1'b1;
        rate_adc = 0;
      end
      rate_ready &= (ro_ready === 1'b1);
      if (adc_valid === 1'b1)
        rate_adc++;
      if (ro_valid === 1'b1 && ro_ready === 1'b1 && ro_last === 1'b1) begin
        rate_cycles.push_back(int'(core_edges - rate_first + 1));
        rate_ready_all.push_back(rate_ready);
        rate_adc_high.push_back(rate_adc);
        rate_first = -1;
      end
    end
  end

  // trig_flag during core reset, from the second edge on
  always @(posedge pre_core) begin
    if (armed && core_rst_n !== 1'b1 && core_rst_seen)
      check(trig_flag === 1'b0, "trig_flag high during core reset");
    core_rst_seen = (core_rst_n !== 1'b1);
  end

  // CLASSIFIER MODEL
  function automatic int words_of(input int length);
    return (length + 7) / 8;
  endfunction

  function automatic layer_t decode_layer(input int l);
    layer_t layer;
    layer.cin = reg_desc[l][0][6:0];
    layer.cout = reg_desc[l][0][14:8];
    layer.stride = reg_desc[l][0][18:16];
    layer.pad = reg_desc[l][0][22:20];
    layer.lin = reg_desc[l][1][9:0];
    layer.lout = reg_desc[l][1][25:16];
    layer.wbase = reg_desc[l][2][7:0];
    layer.mult = reg_desc[l][3][7:0];
    layer.shift = reg_desc[l][3][12:8];
    layer.relu = reg_desc[l][3][16];
    return layer;
  endfunction

  function automatic bit layer_refused(input layer_t layer);
    return layer.cin < 2 || layer.cin > 64 || layer.cout == 0 || layer.stride == 0 || layer.stride > 4 ||
           layer.pad > 7 || layer.lin == 0 || layer.lin > 512 || layer.lout == 0 || layer.lout > 512 ||
           layer.cin * words_of(layer.lin) > 512 || layer.cout * words_of(layer.lout) > 512 ||
           layer.wbase + ((layer.cout + 11) / 12) * layer.cin > 256;
  endfunction

  function automatic longint conv_point(input layer_t layer, input int side, input int co, input int x);
    longint acc;
    int word;
    int pos;
    int in_words;
    in_words = words_of(layer.lin);
    acc = 0;
    for (int ci = 0; ci < layer.cin; ci++) begin
      word = layer.wbase + (co / 12) * layer.cin + ci;
      for (int k = 0; k < 8; k++) begin
        pos = x * layer.stride + k - layer.pad;
        if (pos >= 0 && pos < layer.lin)
          acc += longint'($signed(wmem[word][k * 12 + co % 12])) * longint'(act[side][(ci * in_words + pos / 8) * 8 + pos % 8]);
      end
    end
    return acc;
  endfunction

  // classification of the window held now, from the configuration at the freeze
  function automatic void model_classify(output bit refused, output logic [23:0] score);
    int layers;
    layer_t layer;
    int side;
    int in_words;
    int out_words;
    logic [11:0] sample;
    longint value;
    longint acc;
    longint rounding;

    refused = 1'b0;
    score = 0;
    layers = reg_num_layers;
    if (layers < 1 || layers > 5) begin
      refused = 1'b1;
      return;
    end
    for (int l = 0; l < layers; l++)
      if (layer_refused(decode_layer(l)))
        refused = 1'b1;
    if (refused)
      return;

    for (int s = 0; s < 2; s++)
      for (int w = 0; w < 512; w++)
        act_written[s][w] = 1'b0;
    for (int p = 0; p < 3; p++) begin
      for (int x = 0; x < 512; x++) begin
        sample = ring[p][(win_first_pos + x / 4) % RING][12 * (x % 4) +: 12];
        value = longint'($signed(sample)) >>> reg_in_shift;
        if (value > 127)
          value = 127;
        if (value < -127)
          value = -127;
        act[0][512 * p + x] = 8'(value);
      end
      for (int w = 0; w < 64; w++)
        act_written[0][64 * p + w] = 1'b1;
    end

    for (int l = 0; l < layers; l++) begin
      layer = decode_layer(l);
      side = l % 2;
      in_words = words_of(layer.lin);
      for (int w = 0; w < layer.cin * in_words; w++)
        if (!act_written[side][w])
          fail($sformatf("bench: layer %0d reads activation word %0d that no before step wrote", l, w));
      for (int t = 0; t < ((layer.cout + 11) / 12) * layer.cin; t++)
        if (!wmem_known[layer.wbase + t])
          fail($sformatf("bench: layer %0d uses weight word %0d that the bench never loaded", l, layer.wbase + t));
      if (l == layers - 1) begin
        acc = conv_point(layer, side, 0, 0);
        if (acc >= 64'sd8388608 || acc < -64'sd8388608)
          fail("bench: score beyond 24 bits");
        score = 24'(acc);
        break;
      end
      out_words = words_of(layer.lout);
      for (int co = 0; co < layer.cout; co++) begin
        for (int x = 0; x < out_words * 8; x++) begin
          value = 0;
          if (x < layer.lout) begin
            acc = conv_point(layer, side, co, x);
            if (acc >= 64'sd8388608 || acc < -64'sd8388608)
              fail($sformatf("bench: layer %0d accumulator beyond 24 bits", l));
            rounding = (layer.shift > 0) ? (64'sd1 <<< (layer.shift - 1)) : 0;
            value = (acc * layer.mult + rounding) >>> layer.shift;
            if (value > 127)
              value = 127;
            if (value < (layer.relu ? 0 : -127))
              value = layer.relu ? 0 : -127;
          end
          act[1 - side][(co * out_words + x / 8) * 8 + x % 8] = 8'(value);
          act_written[1 - side][co * out_words + x / 8] = 1'b1;
        end
      end
    end
  endfunction

  // last word of the window written, so classify it and expect its readout if accepted
  function automatic void freeze();
    logic [63:0] flat [384];
    bit refused;
    logic [23:0] score;

    win_state = W_HELD;
    windows_frozen++;
    freeze_time = $realtime;
    freeze_edge = core_edges + 1;
    m_prior_score = m_last_score;
    m_prior_accept = m_last_accept;
    m_prior_error = m_desc_error;
    m_prior_accepts = n_accept;
    m_prior_rejects = n_reject;
    model_classify(refused, score);
    m_result_error = refused;
    m_result_score = score;
    m_result_accept = 1'b0;
    if (refused) begin
      m_desc_error = 1'b1;
      return;
    end
    m_result_accept = reg_ctrl[1] || ($signed(score) > $signed(reg_score_thresh[23:0]));
    m_last_score = score;
    m_last_accept = m_result_accept;
    if (m_result_accept)
      n_accept++;
    else
      n_reject++;
    if (!m_result_accept)
      return;
    for (int p = 0; p < 3; p++)
      for (int i = 0; i < WIN; i++)
        flat[WIN * p + i] = ring[p][(win_first_pos + i) % RING];
    exp_beat[0] = {25'b0, 7'(win_pre), win_stale, win_busy, win_taken, score, 5'b0, 3'(win_pol),
                   16'(2 * win_cand_word)};
    for (int b = 1; b < BEATS; b++)
      exp_beat[b] = {flat[2 * (b - 1) + 1], flat[2 * (b - 1)]};
    exp_ready = 1'b1;
    if (case_active && case_summary[4] == BEATS) begin
      for (int b = 0; b < BEATS; b++)
        if (exp_beat[b] !== case_readout[b])
          fail($sformatf("bench model and case %s differ at readout beat %0d: %h against %h", case_name, b,
                         exp_beat[b], case_readout[b]));
      for (int b = 0; b < BEATS; b++)
        exp_beat[b] = case_readout[b];
    end
  endfunction

  // ADC STIMULUS
  function automatic logic [11:0] noise_sample();
    if (noise_amp == 0)
      return 12'd0;
    return 12'($urandom_range(2 * noise_amp) - noise_amp);
  endfunction

  always @(negedge core_clk) begin
    logic [72:0] line;
    logic [11:0] sample;
    longint index;
    case (adc_mode)
      ADC_CASE: begin
        index = mcycle - case_start;
        if (index < 0) begin
          adc_valid = 1'b0;
        end else if (index < case_lines) begin
          line = case_adc[index];
          adc_valid = line[72];
          adc_data = line[71:0];
        end else begin
          adc_mode = ADC_NOISE;
          adc_valid_pct = 100;
        end
      end
      default: ;
    endcase
    if (adc_mode == ADC_OFF) begin
      adc_valid = 1'b0;
      adc_data = {$urandom, $urandom, $urandom};
    end else if (adc_mode == ADC_NOISE) begin
      adc_valid = ($urandom_range(99) < adc_valid_pct);
      while (pulse_at.size() > 0 && pairs_taken >= pulse_at[0] + pulse_len[0]) begin
        void'(pulse_at.pop_front());
        void'(pulse_len.pop_front());
        void'(pulse_amp.pop_front());
        void'(pulse_mask.pop_front());
      end
      for (int p = 0; p < 3; p++) begin
        for (int i = 0; i < 2; i++) begin
          sample = noise_sample();
          for (int q = 0; q < pulse_at.size(); q++)
            if (pulse_mask[q][p] && pairs_taken >= pulse_at[q] && pairs_taken < pulse_at[q] + pulse_len[q])
              sample = 12'(i == 0 ? pulse_amp[q] : -pulse_amp[q]);
          adc_data[24 * p + 12 * i +: 12] = sample;
        end
      end
    end
  end

  // pulse on the polarizations in mask, from pair pairs_taken + offset
  task automatic pulse(input int offset, input int mask, input int amplitude, input int length);
    pulse_at.push_back(pairs_taken + offset);
    pulse_len.push_back(length);
    pulse_amp.push_back(amplitude);
    pulse_mask.push_back(mask);
  endtask

  task automatic pulse_at_pair(input longint pair, input int mask, input int amplitude, input int length);
    check(pair > pairs_taken, $sformatf("bench: pulse at pair %0d is already past", pair));
    pulse_at.push_back(pair);
    pulse_len.push_back(length);
    pulse_amp.push_back(amplitude);
    pulse_mask.push_back(mask);
  endtask

  task automatic wait_pairs(input longint target);
    while (pairs_taken < target)
      @(negedge core_clk);
  endtask

  task automatic wait_words(input longint target);
    while (words_written < target)
      @(negedge core_clk);
  endtask

  // READOUT SINK
  always @(negedge core_clk) begin
    bit ready;
    ready = ($urandom_range(99) < ro_ready_pct);
    if (ro_stall_left > 0) begin
      ro_stall_left--;
      ready = 1'b0;
    end else if (ro_stall_pct > 0 && $urandom_range(999) < ro_stall_pct) begin
      ro_stall_left = $urandom_range(60, 10);
    end
    if (ro_keep_last && ro_beat == BEATS - 1 && !ro_let_last)
      ready = (ro_last_at >= 0 && core_edges + 1 == ro_last_at);
    ro_ready = ready;
  end

  // RESET AND HANDSHAKE RULES
  // ready and valid outputs fall as soon as a reset asserts, before any edge
  always @(negedge core_rst_n) begin
    if (armed) begin
      #0.001;
      check(ro_valid === 1'b0, "ro_valid still high 1 ps after core_rst_n fell");
      check(thru_out_valid === 1'b0, "thru_out_valid still high 1 ps after core_rst_n fell");
      check(axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0,
            "AXI ready still high 1 ps after core_rst_n fell");
    end
  end

  always @(negedge axi_aresetn) begin
    if (armed) begin
      #0.001;
      check(axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0,
            "AXI ready still high 1 ps after axi_aresetn fell");
      check(axi_bvalid === 1'b0 && axi_rvalid === 1'b0, "bvalid or rvalid still high 1 ps after axi_aresetn fell");
    end
  end

  always @(posedge pre_core) begin
    if (armed) begin
      if (core_rst_n !== 1'b1 || axi_aresetn !== 1'b1)
        check(axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0,
              "AXI ready high while core_rst_n or axi_aresetn is low");
      if (axi_aresetn !== 1'b1)
        check(axi_bvalid === 1'b0 && axi_rvalid === 1'b0, "bvalid or rvalid high while axi_aresetn is low");
      if (pre_axi) begin
        if (core_rst_n !== 1'b1 || axi_aresetn !== 1'b1) begin
          check(!(axi_awvalid && axi_awready === 1'b1), "write address accepted while a reset is asserted");
          check(!(axi_wvalid && axi_wready === 1'b1), "write data accepted while a reset is asserted");
          check(!(axi_arvalid && axi_arready === 1'b1), "read address accepted while a reset is asserted");
        end
        if (axi_aresetn !== 1'b1) begin
          check(!(axi_bready && axi_bvalid === 1'b1), "write response taken while axi_aresetn is low");
          check(!(axi_rready && axi_rvalid === 1'b1), "read data taken while axi_aresetn is low");
        end
      end
      check(axi_awready !== 1'bx && axi_wready !== 1'bx && axi_arready !== 1'bx &&
            axi_bvalid !== 1'bx && axi_rvalid !== 1'bx, "an AXI ready or valid is unknown");
      check(ro_last !== 1'bx, "ro_last unknown");
      if (trst_released)
        check(tdo === 1'b0 || tdo === 1'b1, "tdo unknown after trst_n");
      if (axi_bvalid === 1'b1)
        check(!$isunknown(axi_bresp), "bresp unknown with bvalid");
      if (axi_rvalid === 1'b1)
        check(!$isunknown(axi_rresp), "rresp unknown with rvalid");
      if (trig_flag === 1'b1)
        check(!$isunknown(trig_pol), "trig_pol unknown with trig_flag");
    end
  end

  // AXI RELEASE
  // The readies stay low until the second rising edge of axi_aclk after the later of the two resets rises.
  int axi_release_edges = 0;            // rising edges of axi_aclk with both resets high, saturating at 2

  always @(posedge pre_axi) begin
    if (core_rst_n !== 1'b1 || axi_aresetn !== 1'b1) begin
      axi_release_edges = 0;
    end else begin
      if (armed && test_mode === 1'b0 && axi_release_edges < 2)
        check(axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0,
              $sformatf("AXI ready high ahead of rising edge %0d of axi_aclk after the resets rose",
                        axi_release_edges + 1));
      if (axi_release_edges < 2)
        axi_release_edges++;
    end
  end

  // scan_en and test_mode change only while tck, core_clk and axi_aclk are low
  always @(scan_en or test_mode) begin
    if ($realtime > 0)
      check(tck === 1'b0 && core_clk === 1'b0 && axi_aclk === 1'b0,
            $sformatf("scan_en %b test_mode %b changed while a clock was high (tck %b core_clk %b axi_aclk %b)",
                      scan_en, test_mode, tck, core_clk, axi_aclk));
  end

  // CASE FILES
  task automatic load_case(input string name, input bit forced);
    case_name = name;
    for (int i = 0; i < 20; i++)
      case_summary[i] = 'x;
    $readmemh({"tests/cases/", name, "_summary.hex"}, case_summary);
    check(!$isunknown(case_summary[18]), $sformatf("case %s: summary incomplete", name));
    $readmemh({"tests/cases/", name, "_prog.hex"}, case_prog);
    $readmemh({"tests/cases/", name, "_weights.hex"}, case_weights);
    $readmemh({"tests/cases/", name, "_adc.hex"}, case_adc);
    $readmemh({"tests/cases/", name, "_trig.hex"}, case_trig);
    if (case_summary[4] != 0)
      $readmemh({"tests/cases/", name, "_readout.hex"}, case_readout);
    case_forces = 0;
    if (forced) begin
      // Lines past the end of the file keep the fill, which no stream index reaches.
      for (int i = 0; i < 8; i++)
        case_force[i] = '1;
      $readmemh({"tests/cases/", name, "_force.hex"}, case_force);
      while (case_forces < 8 && case_force[case_forces] != '1)
        case_forces++;
      check(case_forces > 0, $sformatf("case %s: no forced candidate", name));
    end
    check(case_summary[0] <= 64 && case_summary[1] <= 256 && case_summary[2] <= 2048 && case_summary[3] <= 8 &&
          (case_summary[4] == 0 || case_summary[4] == BEATS), $sformatf("case %s: counts out of range", name));
    note($sformatf("case %s: %0d writes, %0d weight words, %0d stream cycles, %0d candidates, %0d beats", name,
                   case_summary[0], case_summary[1], case_summary[2], case_summary[3], case_summary[4]));
  endtask

  // RESETS AND ARMING
  task automatic arm();
    armed = 1'b1;
    u_axi.armed = 1'b1;
    u_thru.armed = 1'b1;
  endtask

  task automatic disarm();
    armed = 1'b0;
    u_axi.armed = 1'b0;
    u_thru.armed = 1'b0;
  endtask

  always @(negedge core_rst_n)
    shadow_reset();

  // all three resets from time 0, released past their minimum lengths
  task automatic power_up(input bit start_tck);
    core_cycles(20);
    u_tap.trst_n = 1'b1;
    trst_released = 1'b1;
    if (start_tck)
      u_tap.start_clock();
    axi_release_point();
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    core_cycles(6);
    arm();
    if (start_tck)
      u_tap.idle(2);
  endtask

  // core_rst_n low for the given number of core_clk cycles
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(cycles);
    core_rst_n = 1'b1;
  endtask

  // REGISTER ACCESS
  // One process makes every checked register access, so each call site stays small.
  localparam int OP_WRITE = 0;
  localparam int OP_READ = 1;
  localparam int OP_CHECK = 2;
  localparam int OP_EXPECT = 3;

  bit          access_go = 1'b0;
  int          access_op;
  logic [15:0] access_addr;
  logic [31:0] access_data;
  logic [3:0]  access_strb;
  logic [1:0]  access_resp;
  string       access_what;

  always begin
    logic [1:0] resp;
    logic [31:0] data;
    logic [31:0] expected;
    bit done;
    bit known;
    wait (access_go);
    if (access_op == OP_WRITE) begin
      if (access_addr == A_CTRL && access_strb[0] && access_data[2])
        force_write(force_slot(), access_data, access_strb, 1'b1, resp, done);
      else
        u_axi.write(access_addr, access_data, access_strb, resp, done);
      check(done, $sformatf("write %h: no response", access_addr));
      check(resp === access_resp, $sformatf("write %h data %h strb %h: bresp %b, expected %b", access_addr, access_data,
                                            access_strb, resp, access_resp));
      if (done && resp === OKAY)
        shadow_write(access_addr, access_data, access_strb);
    end else begin
      u_axi.read(access_addr, data, resp, done);
      check(done, $sformatf("read %h: no response", access_addr));
      check(resp === access_resp, $sformatf("read %h: rresp %b, expected %b", access_addr, resp, access_resp));
      if (access_resp == SLVERR)
        check(data === 32'h0, $sformatf("refused read %h returned %h, expected 0", access_addr, data));
      if (access_op == OP_CHECK) begin
        expected = shadow_read(access_addr, known);
        if (known)
          check(data === expected, $sformatf("%s (%h): read %h, expected %h", access_what, access_addr, data, expected));
      end else if (access_op == OP_EXPECT) begin
        check(data === access_data, $sformatf("%s (%h): read %h, expected %h", access_what, access_addr, data,
                                              access_data));
      end
      access_data = data;
    end
    access_go = 1'b0;
  end

  task automatic access(input int op, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                        input logic [1:0] resp, input string what);
    access_op = op;
    access_addr = addr;
    access_data = data;
    access_strb = strb;
    access_resp = resp;
    access_what = what;
    access_go = 1'b1;
    wait (!access_go);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input logic [1:0] expected = OKAY);
    access(OP_WRITE, addr, data, strb, expected, "");
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, input logic [1:0] expected = OKAY);
    access(OP_READ, addr, 0, 0, expected, "");
    data = access_data;
  endtask

  task automatic reg_check(input logic [15:0] addr, input string what);
    access(OP_CHECK, addr, 0, 0, OKAY, what);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    access(OP_EXPECT, addr, expected, 0, OKAY, what);
  endtask

  // FORCED CANDIDATES
  // A forcing write is planned ahead, because its candidate joins the pair of an edge before its
  // handshake. The write is put on the bus so that its handshake falls on the planned edge, and
  // the run fails if it does not.
  longint aw_edge = 0;                  // edges of the last address and data handshakes
  longint w_edge = 0;
  longint w_edge_before = 0;
  longint ar_edge = 0;                  // edge of the last read address handshake
  longint r_rise_edge = 0;              // edge at which rvalid rose last
  bit     rvalid_last = 1'b0;
  int     flag_twice = 0;               // cycles with trig_flag high in the cycle before too
  bit     flag_last = 1'b0;
  longint flag_watch_from = 0;          // flag_watch_edge takes the first trig_flag launched after this edge
  longint flag_watch_edge = -1;         // edge that launched it, -1 until then

  always @(posedge pre_axi) begin
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1)
      ar_edge = core_edges + 1;
    if (axi_awvalid === 1'b1 && axi_awready === 1'b1)
      aw_edge = core_edges + 1;
    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
      w_edge_before = w_edge;
      w_edge = core_edges + 1;
    end
  end

  always @(posedge pre_core) begin
    if (axi_rvalid === 1'b1 && !rvalid_last)
      r_rise_edge = core_edges;
    rvalid_last = axi_rvalid === 1'b1;
    if (trig_flag === 1'b1 && flag_last)
      flag_twice++;
    flag_last = trig_flag === 1'b1;
    if (trig_flag === 1'b1 && flag_watch_edge < 0 && core_edges > flag_watch_from)
      flag_watch_edge = core_edges;
  end

  function automatic bit axi_rising(input longint edge_index);
    return edge_index[0] == axi_parity;
  endfunction

  // first rising edge of axi_aclk that leaves time to plan a write on it
  function automatic longint force_slot();
    longint edge_index;
    edge_index = core_edges + 5;
    if (!axi_rising(edge_index))
      edge_index++;
    return edge_index;
  endfunction

  // the bench model's share of a CTRL write applied after the given handshake edge
  function automatic void force_plan(input longint handshake, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] base;
    base = (ctrl_value.size() > 0) ? ctrl_value[$] : reg_ctrl;
    ctrl_edge.push_back(handshake - FORCE_TO_PAIR - 1);
    ctrl_value.push_back(strobe_merge(base, data, strb) & 32'h3);
    if (strb[0] && data[2])
      force_edge.push_back(handshake - FORCE_TO_PAIR);
  endfunction

  // falling edge of core_clk ahead of edge handshake - 2, from which the driver puts the write on the
  // bus for the handshake
  task automatic force_wait(input longint handshake);
    check(axi_rising(handshake), $sformatf("bench: forcing write planned on edge %0d, not a rising edge of axi_aclk",
                                           handshake));
    check(handshake > core_edges + 4, $sformatf("bench: forcing write planned on edge %0d at edge %0d", handshake,
                                                core_edges));
    while (core_edges + 3 < handshake)
      @(negedge core_clk);
  endtask

  // one CTRL write with its handshake on the given edge; applied tells the model whether it takes effect
  task automatic force_write(input longint handshake, input logic [31:0] data, input logic [3:0] strb,
                             input bit applied, output logic [1:0] resp, output bit done);
    int lag;
    if (applied)
      force_plan(handshake, data, strb);
    force_wait(handshake);
    lag = u_axi.max_lag;
    u_axi.max_lag = 0;
    u_axi.write(A_CTRL, data, strb, resp, done);
    u_axi.max_lag = lag;
    if (applied || done)
      check(aw_edge == handshake && w_edge == handshake,
            $sformatf("forcing write planned on edge %0d was taken at edges %0d (address) and %0d (data)", handshake,
                      aw_edge, w_edge));
  endtask

  // two CTRL writes back to back, the second taken four edges after the first
  task automatic force_write_pair(input longint handshake, input logic [31:0] first, input logic [31:0] second);
    logic [1:0] resp [2];
    bit done;
    force_plan(handshake, first, 4'hF);
    force_plan(handshake + 4, second, 4'hF);
    force_wait(handshake);
    u_axi.write_pair(A_CTRL, first, 4'hF, A_CTRL, second, 4'hF, resp[0], resp[1], done);
    check(done && resp[0] === OKAY && resp[1] === OKAY,
          $sformatf("pair of forcing writes: done %0d, bresp %b and %b", done, resp[0], resp[1]));
    check(w_edge_before == handshake && w_edge == handshake + 4,
          $sformatf("pair of forcing writes planned on edges %0d and %0d was taken at %0d and %0d", handshake,
                    handshake + 4, w_edge_before, w_edge));
    shadow_write(A_CTRL, first, 4'hF);
    shadow_write(A_CTRL, second, 4'hF);
  endtask

  // a forced candidate on the given word, with a pair taken in every cycle
  task automatic force_at_word(input longint word, input logic [31:0] data);
    longint pair_edge;
    logic [1:0] resp;
    bit done;
    check(adc_mode == ADC_NOISE && adc_valid_pct == 100, "bench: force_at_word needs a pair in every cycle");
    pair_edge = core_edges + 1 + 2 * word - pairs_taken;
    if (!axi_rising(pair_edge + FORCE_TO_PAIR))
      pair_edge++;
    force_write(pair_edge + FORCE_TO_PAIR, data, 4'hF, 1'b1, resp, done);
    check(done && resp === OKAY, $sformatf("forcing write: done %0d, bresp %b", done, resp));
    shadow_write(A_CTRL, data, 4'hF);
    check(cand_word.size() > 0 && cand_word[$] == word,
          $sformatf("bench: forced candidate on word %0d, planned on word %0d", cand_word[$], word));
  endtask

  // WEIGHTS
  task automatic load_word(input int t, input logic [767:0] word);
    for (int j = 0; j < 24; j++)
      reg_write(A_WEIGHT + 16'(128 * t + 4 * j), word[32 * j +: 32]);
  endtask

  task automatic check_word(input int t);
    for (int j = 0; j < 24; j++)
      reg_check(A_WEIGHT + 16'(128 * t + 4 * j), $sformatf("weight word %0d part %0d", t, j));
  endtask

  function automatic logic [767:0] shadow_word(input int t);
    logic [767:0] word;
    for (int b = 0; b < 96; b++)
      word[8 * b +: 8] = wmem[t][b];
    return word;
  endfunction

  function automatic logic [767:0] random_word();
    logic [767:0] word;
    for (int i = 0; i < 24; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  // STATUS
  task automatic read_status(output logic [31:0] status);
    reg_read(A_STATUS, status);
  endtask

  // poll STATUS until no window is frozen, copied, classified or read out
  task automatic wait_idle(input int limit, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      core_cycles(40);
      read_status(status);
      polls++;
    end while (status[2:0] != 0 && polls < limit);
    check(status[2:0] == 0, $sformatf("STATUS still %h after %0d polls", status, polls));
  endtask

  // the window the model holds ends without readout (rejected or refused)
  task automatic wait_release();
    logic [31:0] status;
    wait (win_state == W_HELD);
    check(!m_result_accept, "bench: wait_release on an accepted window");
    wait_idle(2000, status);
    check(status[4:3] === {m_last_accept, m_desc_error},
          $sformatf("window ended with STATUS %h, expected desc_error %0d and accept %0d", status, m_desc_error,
                    m_last_accept));
    if (win_state == W_HELD)
      model_release();
  endtask

  task automatic wait_readout(input int windows);
    logic [31:0] status;
    int waited;
    waited = 0;
    while (ro_windows < windows && waited < 40000) begin
      @(negedge core_clk);
      waited++;
    end
    if (ro_windows < windows) begin
      read_status(status);
      fail($sformatf("no readout of the accepted window after %0d cycles: STATUS %h, beat %0d", waited, status,
                     ro_beat));
    end
  endtask

  // the window the model holds ends by readout or release
  task automatic finish_window();
    int previous;
    wait (win_state == W_HELD);
    if (m_result_accept) begin
      previous = ro_windows;
      wait_readout(previous + 1);
      core_cycles(4);
    end else begin
      wait_release();
    end
  endtask

  task automatic check_status_idle();
    logic [31:0] status;
    read_status(status);
    check(status === {27'b0, m_last_accept, m_desc_error, 3'b000},
          $sformatf("STATUS %h, expected %h", status, {27'b0, m_last_accept, m_desc_error, 3'b000}));
  endtask

  task automatic check_counters(input string what);
    reg_check(A_COUNT_CAND, {what, ": COUNT_CAND"});
    reg_check(A_COUNT_BUSY, {what, ": COUNT_BUSY"});
    reg_check(A_COUNT_STALE, {what, ": COUNT_STALE"});
    reg_check(A_COUNT_TAKEN, {what, ": COUNT_TAKEN"});
    reg_check(A_COUNT_ACCEPT, {what, ": COUNT_ACCEPT"});
    reg_check(A_COUNT_REJECT, {what, ": COUNT_REJECT"});
    reg_check(A_LAST_SCORE, {what, ": LAST_SCORE"});
  endtask

  task automatic read_columns();
    logic [31:0] id;
    reg_read(A_ID, id);
    columns = id[15:8];
    check(id[31:16] == ID_VALUE[31:16] && id[7:0] == ID_VALUE[7:0] && (columns == 12 || columns == 6),
          $sformatf("ID %h, expected %h", id, ID_VALUE));
  endtask

  // CASE RUN
  // the forcing writes of a case, on the edges that its stream indices fall on
  task automatic case_forcing();
    longint first_edge;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    first_edge = case_first_edge;
    data = reg_ctrl | 32'h4;
    for (int i = 0; i < case_forces; i++) begin
      if (i + 1 < case_forces && case_force[i + 1] == case_force[i] + 4) begin
        force_write_pair(first_edge + case_force[i] + FORCE_TO_PAIR, data, data);
        i++;
      end else begin
        force_write(first_edge + case_force[i] + FORCE_TO_PAIR, data, 4'hF, 1'b1, resp, done);
        check(done && resp === OKAY, $sformatf("case %s: forcing write answered %b", case_name, resp));
        shadow_write(A_CTRL, data, 4'hF);
      end
    end
  endtask

  // one case file set from a fresh reset, with the noise that follows its stream
  task automatic run_case(input string name, input bit forced = 1'b0);
    logic [31:0] data;
    logic [767:0] word;
    bit same;
    longint base;
    int windows_before;

    load_case(name, forced);
    windows_before = ro_windows;
    for (int t = 0; t < case_summary[1]; t++) begin
      word = case_weights[t];
      same = wmem_known[t];
      if (same)
        same = (shadow_word(t) === word);
      if (!same)
        load_word(t, word);
    end
    for (int i = 0; i < case_summary[0]; i++)
      reg_write(case_prog[i][47:32], case_prog[i][31:0]);
    u_axi.tick();
    core_cycles(12);
    check(pairs_taken == 0 && n_cand == 0, "bench: case stream does not start from reset state");

    case_active = 1'b1;
    case_lines = case_summary[2];
    base = cand_cycle.size();
    noise_amp = 100;
    @(negedge core_clk);
    case_start = mcycle + 1;
    // Forcing writes fall on rising edges of axi_aclk, so the stream may start a cycle later.
    case_first_edge = core_edges + 2;
    if (case_forces > 0 && !axi_rising(case_first_edge + case_force[0] + FORCE_TO_PAIR)) begin
      case_start++;
      case_first_edge++;
    end
    adc_mode = ADC_CASE;
    if (case_forces > 0)
      fork
        case_forcing();
      join_none
    wait (mcycle >= case_start + case_lines);

    // candidates of the stream against the reference model
    check(cand_cycle.size() - base == case_summary[3],
          $sformatf("case %s: bench model found %0d candidates, the case lists %0d", name, cand_cycle.size() - base,
                    case_summary[3]));
    for (int i = 0; i < case_summary[3] && base + i < cand_cycle.size(); i++) begin
      check(cand_cycle[base + i] - case_start == longint'(case_trig[i][39:8]) &&
            cand_outcome[base + i] == int'(case_trig[i][7:4]) && cand_pol[base + i] == int'(case_trig[i][2:0]),
            $sformatf("case %s candidate %0d: model cycle %0d outcome %0d pol %0d, case %0d %0d %0d", name, i,
                      cand_cycle[base + i] - case_start, cand_outcome[base + i], cand_pol[base + i],
                      case_trig[i][39:8], case_trig[i][7:4], case_trig[i][2:0]));
    end
    check(n_cand == case_summary[9] && n_busy == case_summary[10] && n_stale == case_summary[11] &&
          n_taken == case_summary[12], $sformatf("case %s: model counters differ from the summary", name));

    finish_window();
    case_active = 1'b0;
    check(m_result_error == case_summary[8], $sformatf("case %s: model descriptor error %0d, summary %0d", name,
                                                        m_result_error, case_summary[8]));
    if (case_summary[5] == 1)
      check({{8{m_result_score[23]}}, m_result_score} == case_summary[6],
            $sformatf("case %s: model score %0d, summary %0d", name, $signed(m_result_score), $signed(case_summary[6])));

    // DUT state after the window
    check(n_cand == case_summary[9] && n_busy == case_summary[10] && n_stale == case_summary[11] &&
          n_taken == case_summary[12] && n_accept == case_summary[13] && n_reject == case_summary[14],
          $sformatf("case %s: model counters at the end differ from the summary", name));
    check(ro_windows - windows_before == (case_summary[4] == BEATS ? 1 : 0),
          $sformatf("case %s: %0d windows read out", name, ro_windows - windows_before));
    check_status_idle();
    check_counters({"case ", name});
    reg_expect(A_LAST_SCORE, case_summary[15], {"case ", name, ": LAST_SCORE"});
    reg_read(A_STATUS, data);
    check(data[3] == case_summary[8][0], $sformatf("case %s: STATUS.desc_error %b", name, data[3]));
    if (case_summary[5] == 1)
      check(data[4] == case_summary[7][0], $sformatf("case %s: STATUS.accept %b", name, data[4]));
    note($sformatf("case %s done: score %0d, %0d candidates, %0d beats read, %0d readout stalls", name,
                   $signed(case_summary[6]), case_summary[9], ro_beats_total, ro_stalls));
  endtask

  // BENCH NETWORKS
  task automatic set_layer(input int l, input int cin, input int cout, input int stride, input int pad, input int lin,
                           input int lout, input int wbase, input int mult, input int shift, input int relu);
    reg_write(A_DESC + 16'(16 * l), 32'(cin) | 32'(cout) << 8 | 32'(stride) << 16 | 32'(pad) << 20);
    reg_write(A_DESC + 16'(16 * l + 4), 32'(lin) | 32'(lout) << 16);
    reg_write(A_DESC + 16'(16 * l + 8), 32'(wbase));
    reg_write(A_DESC + 16'(16 * l + 12), 32'(mult) | 32'(shift) << 8 | 32'(relu) << 16);
  endtask

  task automatic load_random(input int first, input int count);
    for (int t = first; t < first + count; t++)
      load_word(t, random_word());
  endtask

  // one score layer on the window, three weight words
  task automatic net_one();
    reg_write(A_NUM_LAYERS, 1);
    set_layer(0, 3, 1, 1, 0, 512, 1, 0, 0, 0, 0);
  endtask

  // two layers, about 800 array cycles, seven weight words
  task automatic net_short();
    reg_write(A_NUM_LAYERS, 2);
    set_layer(0, 3, 4, 2, 3, 512, 256, 0, 5, 12, 1);
    set_layer(1, 4, 1, 2, 3, 256, 3, 3, 0, 0, 0);
  endtask

  // two layers, about 1,600 array cycles, eleven weight words
  task automatic net_long();
    reg_write(A_NUM_LAYERS, 2);
    set_layer(0, 3, 8, 1, 3, 512, 512, 0, 3, 11, 1);
    set_layer(1, 8, 1, 1, 0, 512, 1, 3, 0, 0, 0);
  endtask

  // single-pair pulses of 1500 against a noise floor of 40
  task automatic pretrigger_simple(input int pre);
    reg_write(A_PT_PAIRS, 4);
    reg_write(A_PT_COINC, 32'h0101);
    reg_write(A_PT_PRE, pre);
    for (int p = 0; p < 3; p++)
      reg_write(A_PT_THRESH + 16'(4 * p), 1_000_000);
  endtask

  // a pulse on every polarization, offset pairs ahead, until the model freezes its window
  task automatic window_now(input int offset);
    int previous;
    int waited;
    previous = windows_frozen;
    pulse(offset, 7, 1500, 1);
    waited = 0;
    while (windows_frozen == previous && waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end
    check(windows_frozen > previous, "bench: the pulse froze no window");
  endtask

  task automatic wait_busy();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[1] && polls < 200);
    check(status[1], "STATUS.busy never rose after the window froze");
  endtask

  task automatic fresh_core();
    adc_mode = ADC_OFF;
    pulse_at.delete();
    pulse_len.delete();
    pulse_amp.delete();
    pulse_mask.delete();
    core_reset(8);
    core_cycles(6);
  endtask

  task automatic check_config(input string what);
    reg_check(A_CTRL, {what, ": CTRL"});
    reg_check(A_IN_SHIFT, {what, ": IN_SHIFT"});
    reg_check(A_PT_PAIRS, {what, ": PT_PAIRS"});
    reg_check(A_PT_COINC, {what, ": PT_COINC"});
    reg_check(A_PT_PRE, {what, ": PT_PRE"});
    for (int p = 0; p < 3; p++)
      reg_check(A_PT_THRESH + 16'(4 * p), {what, ": PT_THRESH"});
    reg_check(A_SCORE_THRESH, {what, ": SCORE_THRESH"});
    reg_check(A_NUM_LAYERS, {what, ": NUM_LAYERS"});
    for (int a = 0; a < 80; a += 4)
      reg_check(A_DESC + 16'(a), {what, ": descriptor"});
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] cycles;
    power_up(1'b1);
    u_thru.valid_pct = 50;
    read_columns();
    $display("FIGURE columns %0d", columns);
    run_case("workload");
    reg_read(A_LAST_CYCLES, cycles);
    $display("FIGURE classify_cycles %0d", cycles);
    check(longint'(cycles) * columns >= longint'(case_summary[17]) * 12,
          $sformatf("LAST_CYCLES %0d is below the array cycles of the network", cycles));
    $display("FIGURE classify_start_ns %0d", longint'(freeze_time));
    $display("FIGURE classify_end_ns %0d", longint'(freeze_time + cycles * period_ns));
    check_word(0);
    check_word(123);
    check_word(245);
    $display("FIGURE thru_latency_cycles %0d", u_thru.min_latency);
    check(u_thru.min_latency == THRU_LATENCY && u_thru.max_latency == THRU_LATENCY,
          $sformatf("through-bus latency %0d to %0d cycles", u_thru.min_latency, u_thru.max_latency));
  endtask

  // TRIGGER LATENCY
  task automatic test_trigger();
    int pairs [5] = '{2, 16, 1, 31, 9};
    power_up(1'b1);
    noise_amp = 40;
    adc_valid_pct = 100;
    adc_mode = ADC_NOISE;
    pretrigger_simple(16);
    core_cycles(40);

    // every polarization pattern, one of them enough
    for (int mask = 1; mask < 8; mask++) begin
      pulse(8, mask, 1500, 1);
      wait_pairs(pairs_taken + 40);
    end

    // two within six cycles, and two too far apart
    reg_write(A_PT_COINC, 32'h0602);
    core_cycles(30);
    pulse(8, 1, 1500, 1);
    pulse(11, 2, 1500, 1);
    wait_pairs(pairs_taken + 50);
    pulse(8, 4, 1500, 1);
    pulse(21, 1, 1500, 1);
    wait_pairs(pairs_taken + 50);
    pulse(8, 2, 1500, 1);
    pulse(14, 4, 1500, 1);
    wait_pairs(pairs_taken + 50);
    pulse(8, 7, 1500, 1);
    wait_pairs(pairs_taken + 50);

    // three within four cycles
    reg_write(A_PT_COINC, 32'h0403);
    core_cycles(30);
    pulse(8, 1, 1500, 1);
    pulse(9, 2, 1500, 1);
    pulse(12, 4, 1500, 1);
    wait_pairs(pairs_taken + 50);
    pulse(8, 1, 1500, 1);
    pulse(9, 2, 1500, 1);
    wait_pairs(pairs_taken + 50);
    pulse(8, 1, 1500, 2);
    pulse(10, 2, 1500, 1);
    pulse(22, 4, 1500, 1);
    wait_pairs(pairs_taken + 50);

    // count and window 0 act as 1
    reg_write(A_PT_COINC, 32'h0000);
    core_cycles(30);
    pulse(8, 2, 1500, 1);
    wait_pairs(pairs_taken + 40);

    // a weak long pulse crosses with long sums only, and energy equal to the threshold does not cross
    foreach (pairs[i]) begin
      reg_write(A_PT_PAIRS, pairs[i]);
      core_cycles(40);
      pulse(8, 1, 400, 6);
      pulse(30, 4, 1500, 1);
      wait_pairs(pairs_taken + 70);
    end
    reg_write(A_PT_PAIRS, 2);
    core_cycles(40);
    pulse(8, 2, 500, 3);
    wait_pairs(pairs_taken + 40);
    reg_write(A_PT_THRESH + 4, 999_999);
    core_cycles(40);
    pulse(8, 2, 500, 3);
    wait_pairs(pairs_taken + 40);
    reg_write(A_PT_THRESH + 4, 1_000_000);
    reg_write(A_PT_PAIRS, 4);

    // gaps in adc_valid
    adc_valid_pct = 60;
    reg_write(A_PT_COINC, 32'h0302);
    core_cycles(40);
    for (int i = 0; i < 6; i++) begin
      pulse(6, 1 << (i % 3), 1500, 1);
      pulse(6 + i % 3, 7 & ~(1 << (i % 3)), 1500, 1);
      wait_pairs(pairs_taken + 40);
    end
    adc_valid_pct = 100;
    reg_write(A_PT_COINC, 32'h0101);
    core_cycles(40);

    // trig_flag goes on while a window is held in readout
    load_random(0, 3);
    net_one();
    reg_write(A_CTRL, 3);
    ro_keep_last = 1'b1;
    ro_let_last = 1'b0;
    window_now(8);
    wait (ro_beat == BEATS - 1);
    for (int i = 0; i < 3; i++) begin
      pulse(8, 7, 1500, 1);
      wait_pairs(pairs_taken + 40);
    end
    ro_let_last = 1'b1;
    wait_readout(1);
    ro_keep_last = 1'b0;
    reg_write(A_CTRL, 0);
    core_cycles(40);

    check_counters("trigger");
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
    check(flags_seen >= 25, $sformatf("only %0d trig_flag pulses measured", flags_seen));
    check(latency_max <= 9, $sformatf("trigger latency %0d cycles, the limit is 9", latency_max));
    check(latency_min == TRIGGER_LATENCY && latency_max == TRIGGER_LATENCY,
          $sformatf("trigger latency %0d to %0d cycles, specified %0d", latency_min, latency_max, TRIGGER_LATENCY));
  endtask

  // THROUGH-BUS
  task automatic test_thru();
    int pct [8] = '{100, 0, 50, 10, 90, 100, 30, 70};
    power_up(1'b1);
    adc_mode = ADC_NOISE;
    foreach (pct[i]) begin
      u_thru.valid_pct = pct[i];
      core_cycles(250);
    end
    u_thru.valid_pct = 100;
    core_reset(8);
    core_cycles(100);
    for (int i = 0; i < 30; i++) begin
      u_thru.valid_pct = $urandom_range(100);
      core_cycles($urandom_range(60, 3));
    end
    $display("FIGURE thru_latency_cycles %0d", u_thru.max_latency);
    check(u_thru.min_latency == THRU_LATENCY && u_thru.max_latency == THRU_LATENCY,
          $sformatf("through-bus latency %0d to %0d cycles", u_thru.min_latency, u_thru.max_latency));
    check(u_thru.beats > 1000, $sformatf("only %0d through-bus words checked", u_thru.beats));
  endtask

  // READOUT BACKPRESSURE
  task automatic test_readout();
    power_up(1'b1);
    ro_ready_pct = 45;
    ro_stall_pct = 20;
    run_case("small");
    check(ro_stalls > 100, $sformatf("only %0d stalled beats", ro_stalls));
    ro_ready_pct = 100;
    ro_stall_pct = 0;
    fresh_core();
    run_case("small_reject");

    // the rejected window was released, so the next candidate is taken
    pulse(10, 7, 1500, 1);
    finish_window();
    check(n_taken == 2, "bench: no window after the rejected one");
    check_counters("readout");
    check_status_idle();
  endtask

  // READOUT RATE
  // accepted noise windows read with ro_ready high and adc_valid high in half the cycles at random
  task automatic rate_windows(input int windows);
    fresh_core();
    load_random(0, 3);
    net_one();
    pretrigger_simple(64);
    reg_write(A_IN_SHIFT, 0);
    reg_write(A_CTRL, 3);
    ro_ready_pct = 100;
    ro_stall_pct = 0;
    noise_amp = 40;
    adc_valid_pct = 50;
    adc_mode = ADC_NOISE;
    for (int w = 0; w < windows; w++) begin
      wait_words(words_written + 72);
      window_now(8);
      check(m_result_accept, "bench: rate window not accepted");
      finish_window();
    end
    adc_valid_pct = 100;
    check_counters("readout rate");
    check_status_idle();
  endtask

  function automatic string rate_span(input int low, input int high, input int windows);
    if (windows == 1)
      return $sformatf("%0d cycles", low);
    if (low == high)
      return $sformatf("%0d cycles over %0d windows", low, windows);
    return $sformatf("%0d to %0d cycles over %0d windows", low, high, windows);
  endfunction

  // windows read with ro_ready high throughout, split by the share of cycles with adc_valid high
  task automatic rate_report(input int half_first, input int half_windows);
    int full_low, full_high, full_count;
    int half_low, half_high, half_count;
    full_count = 0;
    half_count = 0;
    for (int w = 0; w < rate_cycles.size(); w++) begin
      if (!rate_ready_all[w])
        continue;
      if (rate_adc_high[w] == rate_cycles[w]) begin
        full_low = (full_count == 0 || rate_cycles[w] < full_low) ? rate_cycles[w] : full_low;
        full_high = (full_count == 0 || rate_cycles[w] > full_high) ? rate_cycles[w] : full_high;
        full_count++;
      end else if (w >= half_first) begin
        check(rate_adc_high[w] * 10 >= rate_cycles[w] * 4 && rate_adc_high[w] * 10 <= rate_cycles[w] * 6,
              $sformatf("bench: adc_valid high in %0d of %0d cycles of readout window %0d", rate_adc_high[w],
                        rate_cycles[w], w));
        note($sformatf("readout window %0d: %0d cycles, adc_valid high in %0d of them", w, rate_cycles[w],
                       rate_adc_high[w]));
        half_low = (half_count == 0 || rate_cycles[w] < half_low) ? rate_cycles[w] : half_low;
        half_high = (half_count == 0 || rate_cycles[w] > half_high) ? rate_cycles[w] : half_high;
        half_count++;
      end
    end
    check(full_count > 0, "bench: no window was read with ro_ready and adc_valid high in every cycle");
    check(half_count == half_windows && rate_cycles.size() == half_first + half_windows,
          $sformatf("bench: %0d of %0d rate windows measured", half_count, half_windows));
    if (full_count > 0)
      $display("readout: 193 beats in %s, ro_ready high, adc_valid high every cycle",
               rate_span(full_low, full_high, full_count));
    if (half_count > 0)
      $display("readout: 193 beats in %s, ro_ready high, adc_valid high in about half the cycles",
               rate_span(half_low, half_high, half_count));
  endtask

  task automatic test_readout_rate();
    int first;
    first = rate_cycles.size();
    rate_windows(3);
    rate_report(first, 3);
  endtask

  // AXI SLAVE
  // Random values leave the force bit of CTRL clear, because these writes may leave PT_PRE at 0
  // with no samples flowing, and a forced window would then never fill and refuse what follows.
  function automatic logic [31:0] random_value(input logic [15:0] addr);
    logic [31:0] value;
    value = $urandom;
    if (addr == A_CTRL)
      value[2] = 1'b0;
    return value;
  endfunction

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic [1:0] resp;
    logic [1:0] bresp;
    logic [1:0] rresp;
    bit done;
    bit wdone;
    bit rdone;
    bit known;
    logic [15:0] rw [$];
    logic [15:0] outside [$];
    logic [15:0] addr;
    int pairs [9] = '{0, 1, 2, 3, 15, 16, 17, 31, 37};

    power_up(1'b1);

    // reset values
    read_columns();
    reg_expect(A_STATUS, 0, "STATUS after reset");
    reg_expect(A_LAST_CYCLES, 0, "LAST_CYCLES after reset");
    check_config("reset value");
    check_counters("reset value");

    // read and write
    rw = '{A_CTRL, A_IN_SHIFT, A_PT_PAIRS, A_PT_COINC, A_PT_PRE, A_PT_THRESH, A_PT_THRESH + 4, A_PT_THRESH + 8,
           A_SCORE_THRESH, A_NUM_LAYERS};
    for (int a = 0; a < 80; a += 4)
      rw.push_back(A_DESC + 16'(a));
    foreach (rw[i]) begin
      repeat (3) begin
        reg_write(rw[i], $urandom);
        reg_check(rw[i], "read after write");
      end
    end
    foreach (pairs[i]) begin
      reg_write(A_PT_PAIRS, pairs[i]);
      reg_check(A_PT_PAIRS, $sformatf("PT_PAIRS written as %0d", pairs[i]));
    end
    for (int i = 0; i < 40; i++) begin
      addr = rw[$urandom_range(rw.size() - 1)];
      reg_write(addr, random_value(addr), 4'($urandom));
      reg_check(addr, "read after a write with byte strobes");
    end

    // read-only registers ignore writes
    for (logic [15:0] a = A_COUNT_CAND; a <= A_LAST_CYCLES; a += 4) begin
      u_axi.write(a, $urandom, 4'hF, resp, done);
      check(done, $sformatf("write %h: no response", a));
    end
    u_axi.write(A_ID, $urandom, 4'hF, resp, done);
    read_columns();
    check_counters("after writes to read-only registers");
    reg_expect(A_LAST_CYCLES, 0, "LAST_CYCLES after a write");

    // addresses outside the map
    outside = '{16'h001C, 16'h002C, 16'h0038, 16'h003C, 16'h0060, 16'h00FC, 16'h0150, 16'h0154, 16'h01FC,
                16'h4000, 16'h7FFC, 16'h8060, 16'h807C, 16'hC0E0, 16'hFFFC};
    foreach (outside[i]) begin
      check(!in_map(outside[i]), "bench: address list");
      reg_read(outside[i], data, SLVERR);
      reg_write(outside[i], $urandom, 4'hF, SLVERR);
    end
    check_config("after writes outside the map");

    // a commit writes the whole staging buffer, which keeps its bytes afterwards
    load_word(5, random_word());
    check_word(5);
    for (int j = 0; j < 23; j++)
      reg_write(A_WEIGHT + 16'(128 * 6 + 4 * j), $urandom, 4'b0101);
    reg_write(A_WEIGHT + 16'(128 * 6 + 4 * 23), $urandom);
    check_word(6);
    reg_write(A_WEIGHT + 16'(128 * 7 + 4 * 23), $urandom, 4'b1001);
    check_word(7);
    load_word(0, random_word());
    load_word(255, random_word());
    check_word(0);
    check_word(255);
    check_word(5);

    // a write and a read pending together
    value = $urandom;
    fork
      u_axi.write(A_PT_THRESH + 4, value, 4'hF, bresp, wdone);
      u_axi.read(A_PT_THRESH + 4, data, rresp, rdone);
    join
    check(wdone && rdone && bresp === OKAY && rresp === OKAY, "write and read together: responses");
    check(data === value, $sformatf("read together with a write returned %h, expected the new %h", data, value));
    shadow_write(A_PT_THRESH + 4, value, 4'hF);
    load_word(9, random_word());
    value = $urandom;
    fork
      u_axi.write(A_WEIGHT + 16'(128 * 9 + 4 * 23), value, 4'hF, bresp, wdone);
      u_axi.read(A_WEIGHT + 16'(128 * 9 + 4 * 23), data, rresp, rdone);
    join
    check(wdone && rdone && bresp === OKAY && rresp === OKAY, "commit and read together: responses");
    shadow_write(A_WEIGHT + 16'(128 * 9 + 4 * 23), value, 4'hF);
    check(data === value, $sformatf("weight read together with its commit returned %h, expected %h", data, value));
    value = $urandom;
    expected = shadow_read(A_WEIGHT + 16'(128 * 9), known);
    fork
      u_axi.write(A_WEIGHT + 16'(128 * 9), value, 4'hF, bresp, wdone);
      u_axi.read(A_WEIGHT + 16'(128 * 9), data, rresp, rdone);
    join
    check(wdone && rdone && bresp === OKAY && rresp === OKAY, "staging write and read together: responses");
    shadow_write(A_WEIGHT + 16'(128 * 9), value, 4'hF);
    check(data === expected, $sformatf("staging write changed the weight read: %h, expected %h", data, expected));

    // channels in every order
    u_axi.max_lag = 3;
    for (int i = 0; i < 40; i++) begin
      addr = rw[$urandom_range(rw.size() - 1)];
      reg_write(addr, random_value(addr), 4'($urandom));
      reg_check(addr, "read after write with channel lags");
    end
    check_word(6);
    u_axi.max_lag = 0;

    // W1C on STATUS.desc_error
    noise_amp = 40;
    adc_mode = ADC_NOISE;
    pretrigger_simple(0);
    reg_write(A_NUM_LAYERS, 0);
    reg_write(A_CTRL, 1);
    window_now(8);
    wait_release();
    check_status_idle();
    reg_write(A_STATUS, 32'hFFFF_FFF7);
    check_status_idle();
    reg_write(A_STATUS, 32'h8, 4'h2);
    check_status_idle();
    reg_write(A_STATUS, 32'h8);
    check(!m_desc_error, "bench: W1C");
    check_status_idle();

    // descriptor and weight access while busy is refused without effect
    load_random(0, 11);
    net_long();
    reg_write(A_SCORE_THRESH, 32'h7F_FFFF);
    window_now(8);
    wait_busy();
    reg_write(A_DESC + 4, 32'h0001_0008, 4'hF, SLVERR);
    reg_read(A_DESC, data, SLVERR);
    reg_write(A_WEIGHT + 16'(128 * 3 + 8), $urandom, 4'hF, SLVERR);
    reg_write(A_WEIGHT + 16'(128 * 4 + 4 * 23), $urandom, 4'hF, SLVERR);
    reg_read(A_WEIGHT + 16'(128 * 2), data, SLVERR);
    reg_write(A_PT_THRESH + 8, 32'h0FFF_FFFF);
    reg_check(A_PT_THRESH + 8, "PT_THRESH2 written while busy");
    read_status(data);
    check(data[1], "classification ended before the refused accesses were all made");
    finish_window();
    check_config("after refused writes");
    check_word(2);
    check_word(3);
    check_word(4);
    reg_write(A_WEIGHT + 16'(128 * 12 + 4 * 23), $urandom);
    check_word(12);
    check_counters("axi");
    check_status_idle();
  endtask

  // RESETS
  // core_rst_n low from the falling edge that follows edge_time plus the given cycles
  task automatic core_reset_after(input realtime edge_time, input int cycles, output realtime asserted);
    while ($realtime < edge_time + cycles * period_ns)
      @(negedge core_clk);
    core_rst_n = 1'b0;
    asserted = $realtime;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] resp;
    bit done;
    bit found;
    realtime t_reset;
    logic [767:0] old_word;
    logic [767:0] new_word;
    logic [767:0] read_word;
    logic [3:0] captured;
    logic [63:0] shifted;
    logic [31:0] expected;
    bit known;
    longint writes_before;
    longint reads_before;
    realtime presented;
    realtime commit_time;
    realtime reset_phase [2] = '{0.3, 0.1};
    int commits_met [2] = '{0, 0};
    int t;

    power_up(1'b1);
    read_columns();
    noise_amp = 40;
    adc_mode = ADC_NOISE;
    load_random(0, 11);
    for (int w = 30; w < 46; w++)
      load_word(w, random_word());
    net_short();
    pretrigger_simple(16);
    reg_write(A_CTRL, 3);

    // core reset in the middle of a readout, just after an edge that took a beat with the next one offered
    window_now(8);
    wait (ro_beat >= 60);
    do begin
      @(posedge core_clk);
      #0.05;
    end while (!(ro_valid === 1'b1 && ro_ready === 1'b1));
    core_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    axi_release_point();
    core_rst_n = 1'b1;
    // first AXI access in the first axi_aclk cycle after the reset
    reg_write(A_PT_PRE, 16);
    check_config("after core reset");
    check_counters("after core reset");
    reg_expect(A_STATUS, 0, "STATUS after core reset");
    reg_expect(A_LAST_CYCLES, 0, "LAST_CYCLES after core reset");
    for (int w = 0; w < 7; w++)
      check_word(w);
    reg_write(A_WEIGHT + 16'(128 * 20 + 4 * 23), $urandom);
    check_word(20);
    net_short();
    pretrigger_simple(16);
    reg_write(A_CTRL, 3);
    window_now(8);
    finish_window();
    check_counters("window after core reset");

    // core reset in each cycle of AXI transfers between the clocks
    for (int kind = 0; kind < 4; kind++) begin
      for (int off = 0; off < 8; off++) begin
        t = 30 + 2 * off + kind % 2;
        if (kind == 2) begin
          old_word = shadow_word(t);
          new_word = random_word();
          for (int j = 0; j < 23; j++)
            reg_write(A_WEIGHT + 16'(128 * t + 4 * j), new_word[32 * j +: 32]);
        end
        value = $urandom;
        expected = shadow_read((kind == 1) ? A_PT_PRE : A_WEIGHT + 16'(128 * t + 4 * 7), known);
        writes_before = u_axi.w_count;
        reads_before = u_axi.ar_count;
        fork
          begin
            case (kind)
              0: u_axi.write(A_SCORE_THRESH, value, 4'hF, resp, done);
              1: u_axi.read(A_PT_PRE, data, resp, done);
              2: u_axi.write(A_WEIGHT + 16'(128 * t + 4 * 23), new_word[32 * 23 +: 32], 4'hF, resp, done);
              default: u_axi.read(A_WEIGHT + 16'(128 * t + 4 * 7), data, resp, done);
            endcase
          end
          begin
            if (kind % 2 == 0) begin
              wait (u_axi.w_count > writes_before && u_axi.aw_count >= u_axi.w_count);
              core_reset_after((u_axi.aw_time > u_axi.w_time) ? u_axi.aw_time : u_axi.w_time, off, t_reset);
            end else begin
              wait (u_axi.ar_count > reads_before);
              core_reset_after(u_axi.ar_time, off, t_reset);
            end
          end
        join
        check(done, $sformatf("transfer %0d at offset %0d: no response after the core reset", kind, off));
        core_cycles(4);
        // The response was on the bus one aclk cycle before the edge that took it.
        presented = ((kind % 2 == 0) ? u_axi.b_time : u_axi.r_time) - 2.0 * period_ns;
        case (kind)
          0: begin
            if (presented < t_reset)
              check(resp === OKAY, $sformatf("register write answered before the core reset with %b", resp));
            else
              check(resp === SLVERR, $sformatf("register write lost to a core reset %0d cycles after its handshake answered %b",
                                               off, resp));
          end
          1: begin
            if (presented < t_reset)
              check(resp === OKAY && data === expected, $sformatf("read answered before the core reset: %b %h", resp, data));
            else
              check(resp === SLVERR && data === 0, $sformatf("read lost to a core reset %0d cycles after its handshake: %b %h",
                                                          off, resp, data));
          end
          2: begin
            for (int j = 0; j < 24; j++) begin
              reg_read(A_WEIGHT + 16'(128 * t + 4 * j), data);
              read_word[32 * j +: 32] = data;
            end
            // A commit that the reset meets is written whole with OKAY or kept with SLVERR.
            if (presented < t_reset)
              check(resp === OKAY && read_word === new_word,
                    $sformatf("weight commit answered before the core reset: bresp %b, word %0d %s", resp, t,
                              (read_word === new_word) ? "written" : "not written"));
            else
              check((resp === OKAY && read_word === new_word) || (resp === SLVERR && read_word === old_word),
                    $sformatf("weight commit met by a core reset at offset %0d: bresp %b, word %0d %s", off, resp, t,
                              (read_word === new_word) ? "written" : (read_word === old_word) ? "kept" : "partly written"));
            for (int b = 0; b < 96; b++)
              wmem[t][b] = read_word[8 * b +: 8];
          end
          default: begin
            if (presented < t_reset)
              check(resp === OKAY && data === expected, $sformatf("weight read answered before the core reset: %b %h", resp, data));
            else
              check(resp === SLVERR && data === 0, $sformatf("weight read lost at offset %0d: %b %h", off, resp, data));
          end
        endcase
      end
    end

    // core reset 300 ps and 100 ps into each core cycle after a weight commit is taken, held 9 cycles
    for (int w = 60; w <= 72; w++)
      load_word(w, random_word());
    foreach (reset_phase[phase]) begin
      for (int off = 0; off <= 12; off++) begin
        t = 60 + off;
        old_word = shadow_word(t);
        new_word = random_word();
        for (int j = 0; j < 23; j++)
          reg_write(A_WEIGHT + 16'(128 * t + 4 * j), new_word[32 * j +: 32]);
        commit_time = u_axi.w_time;
        fork
          u_axi.write(A_WEIGHT + 16'(128 * t + 4 * 23), new_word[32 * 23 +: 32], 4'hF, resp, done);
          begin
            wait (u_axi.w_time != commit_time);
            commit_time = u_axi.w_time;
            #(commit_time + off * period_ns + reset_phase[phase] - $realtime);
            core_rst_n = 1'b0;
            t_reset = $realtime;
            #(9 * period_ns);
            core_rst_n = 1'b1;
          end
        join
        check(done && u_axi.aw_time == commit_time,
              $sformatf("weight commit with a core reset %0d cycles after it: done %0d, address at %0.3f ns, data at %0.3f ns",
                        off, done, u_axi.aw_time, commit_time));
        core_cycles(4);
        presented = u_axi.b_time - 2.0 * period_ns;
        for (int j = 0; j < 24; j++) begin
          reg_read(A_WEIGHT + 16'(128 * t + 4 * j), data);
          read_word[32 * j +: 32] = data;
        end
        if (presented < t_reset)
          check(resp === OKAY && read_word === new_word,
                $sformatf("weight commit answered before a core reset %0d cycles after it: bresp %b, word %0d %s", off,
                          resp, t, (read_word === new_word) ? "written" : "not written"));
        else
          check((resp === OKAY && read_word === new_word) || (resp === SLVERR && read_word === old_word),
                $sformatf("weight commit met by a core reset %0d cycles and %0.0f ps after it: bresp %b, word %0d %s",
                          off, 1000.0 * reset_phase[phase], resp, t, (read_word === new_word) ? "written" :
                          (read_word === old_word) ? "kept" : "partly written"));
        if (presented >= t_reset)
          commits_met[resp === OKAY]++;
        for (int b = 0; b < 96; b++)
          wmem[t][b] = read_word[8 * b +: 8];
      end
    end
    note($sformatf("weight commits met by a core reset: %0d answered OKAY, %0d answered SLVERR", commits_met[1],
                   commits_met[0]));
    check(commits_met[0] > 0 && commits_met[1] > 0,
          $sformatf("bench: the core resets met %0d commits answered SLVERR and %0d answered OKAY, not both kinds",
                    commits_met[0], commits_met[1]));

    // a weight word written while the core is in reset is taken only after it
    new_word = random_word();
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_cycles(40);
        core_rst_n = 1'b1;
      end
      begin
        core_cycles(3);
        load_word(50, new_word);
      end
    join
    check_word(50);

    // axi_aresetn alone while a window is classified, which configuration and staging survive
    load_random(0, 11);
    net_long();
    pretrigger_simple(16);
    reg_write(A_CTRL, 3);
    for (int j = 0; j < 23; j++)
      reg_write(A_WEIGHT + 16'(128 * 40 + 4 * j), $urandom);
    window_now(8);
    wait_busy();
    value = $urandom;
    fork
      u_axi.write(A_PT_THRESH, value, 4'hF, resp, done);
      begin
        // with awvalid and awready both high and the edge that would complete the handshake still to come
        found = 1'b0;
        for (int i = 0; i < 40 && !found; i++) begin
          axi_point();
          #0.05;
          found = axi_awvalid === 1'b1 && axi_awready === 1'b1;
        end
        check(found, "bench: awready never met awvalid ahead of an edge");
        axi_aresetn = 1'b0;
        repeat (4) @(posedge axi_aclk);
        axi_release_point();
        axi_aresetn = 1'b1;
      end
    join
    check(!done || resp === OKAY, "write across an AXI reset answered with an error");
    if (done)
      shadow_write(A_PT_THRESH, value, 4'hF);
    reg_check(A_CTRL, "first read after the AXI reset");
    read_status(data);
    check(data[1], "classification stopped by the AXI reset");
    finish_window();
    check_config("after AXI reset");
    check_counters("after AXI reset");
    reg_write(A_WEIGHT + 16'(128 * 40 + 4 * 23), $urandom);
    check_word(40);

    // AXI reset in each cycle of a weight commit
    for (int off = 0; off < 6; off++) begin
      t = 41 + off % 4;
      old_word = shadow_word(t);
      new_word = random_word();
      for (int j = 0; j < 23; j++)
        reg_write(A_WEIGHT + 16'(128 * t + 4 * j), new_word[32 * j +: 32]);
      writes_before = u_axi.w_count;
      fork
        u_axi.write(A_WEIGHT + 16'(128 * t + 4 * 23), new_word[32 * 23 +: 32], 4'hF, resp, done);
        begin
          wait (u_axi.w_count > writes_before);
          while ($realtime < u_axi.w_time + off * 2.0 * period_ns)
            @(negedge core_clk);
          axi_aresetn = 1'b0;
          repeat (4) @(posedge axi_aclk);
          axi_release_point();
          axi_aresetn = 1'b1;
        end
      join
      for (int j = 0; j < 24; j++) begin
        reg_read(A_WEIGHT + 16'(128 * t + 4 * j), data);
        read_word[32 * j +: 32] = data;
      end
      check(read_word === old_word || read_word === new_word,
            $sformatf("weight word %0d partly written across an AXI reset at offset %0d", t, off));
      check(!done || resp !== OKAY || read_word === new_word, "weight commit answered OKAY but not written");
      for (int b = 0; b < 96; b++)
        wmem[t][b] = read_word[8 * b +: 8];
      load_word(t, random_word());
      check_word(t);
    end

    // trst_n while MBIST_CTRL shifts clears the control bits and starts no run
    u_tap.ir_scan(IR_MBIST_CTRL, captured);
    u_tap.dr_scan(2, 64'b10, shifted);
    select_update(1'b1, u_tap.t_edge);
    reg_read(A_WEIGHT + 16'(128 * 2), data, SLVERR);
    u_tap.step(1'b1, 1'b0, captured[0]);
    u_tap.step(1'b0, 1'b0, captured[0]);
    u_tap.step(1'b0, 1'b0, captured[0]);
    u_tap.step(1'b0, 1'b1, captured[0]);
    #1.3;
    u_tap.trst_n = 1'b0;
    select_update(1'b0, $realtime);
    #10.0;
    u_tap.trst_n = 1'b1;
    u_tap.step(1'b0, 1'b0, captured[0]);
    u_tap.dr_scan(32, 64'b0, shifted);
    check(shifted[31:0] === IDCODE_VALUE, $sformatf("IDCODE %h right after trst_n", shifted[31:0]));
    u_tap.ir_scan(IR_MBIST_CTRL, captured);
    u_tap.dr_scan(2, 64'b0, shifted);
    check(shifted[1:0] === 2'b00, $sformatf("MBIST_CTRL %b after trst_n", shifted[1:0]));
    check_word(2);
    core_cycles(6000);
    u_tap.ir_scan(IR_MBIST_STATUS, captured);
    u_tap.dr_scan(21, 64'b0, shifted);
    check(shifted[20:0] === 21'b0, $sformatf("MBIST_STATUS %h: a run started after trst_n", shifted[20:0]));
    check_word(0);
    check_word(5);

    // all three resets together at their minimum lengths, with a readout, an AXI read and a TAP shift under way
    net_short();
    pretrigger_simple(16);
    reg_write(A_CTRL, 3);
    window_now(8);
    wait (ro_beat >= 30);
    u_tap.step(1'b1, 1'b0, captured[0]);
    u_tap.step(1'b0, 1'b0, captured[0]);
    u_tap.step(1'b0, 1'b0, captured[0]);
    for (int i = 0; i < 9; i++)
      u_tap.step(1'b0, 1'b0, captured[0]);
    fork
      u_axi.read(A_PT_PRE, data, resp, done);
      begin
        axi_point();
        axi_release_point();
        core_rst_n = 1'b0;
        axi_aresetn = 1'b0;
        u_tap.trst_n = 1'b0;
        repeat (4)
          axi_release_point();
        core_rst_n = 1'b1;
        axi_aresetn = 1'b1;
        fork
          reg_write(A_PT_PRE, 16);
          begin
            if (10.1 > 8 * period_ns)
              #(10.1 - 8 * period_ns);
            u_tap.trst_n = 1'b1;
            u_tap.step(1'b0, 1'b0, captured[0]);
            u_tap.dr_scan(32, 64'b0, shifted);
          end
        join
      end
    join
    check(shifted[31:0] === IDCODE_VALUE, $sformatf("IDCODE %h right after the resets", shifted[31:0]));
    check_config("after all resets");
    check_counters("after all resets");
    reg_expect(A_STATUS, 0, "STATUS after all resets");
    check_word(0);
    net_short();
    pretrigger_simple(16);
    reg_write(A_CTRL, 3);
    window_now(8);
    finish_window();
    check_counters("window after all resets");

    // scan_en and test_mode with every clock held low
    adc_mode = ADC_OFF;
    disarm();
    clock_hold = 1'b1;
    wait (clocks_stopped);
    u_tap.stop_clock();
    #1.0;
    test_mode = 1'b1;
    #1.0;
    scan_en = 1'b1;
    #1.0;
    u_tap.start_clock();
    repeat (40) begin
      @(negedge tck);
      scan_in = 16'($urandom);
    end
    u_tap.stop_clock();
    #1.0;
    scan_en = 1'b0;
    #1.0;
    test_mode = 1'b0;
    #1.0;
    core_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    u_tap.trst_n = 1'b0;
    clock_hold = 1'b0;
    for (int w = 0; w < 256; w++)
      wmem_known[w] = 1'b0;
    power_up(1'b1);
    read_columns();
    u_tap.dr_scan(32, 64'b0, shifted);
    check(shifted[31:0] === IDCODE_VALUE, $sformatf("IDCODE %h after the scan excursion", shifted[31:0]));
    check_config("after the scan excursion");
  endtask

  // TEST-MODE RESETS
  // test_mode is static, so it is set before the power-up reset and held with scan_en at 0. The clock muxes
  // then pass the functional clocks, and the resets bypass their synchronizers.
  task automatic test_test_mode_resets();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    bit found;
    longint edges;
    realtime released;

    test_mode = 1'b1;
    take_delay = 1;
    u_thru.take_delay = 1;
    u_thru.valid_pct = 100;
    power_up(1'b0);
    read_columns();

    // configuration and one counted candidate
    noise_amp = 40;
    adc_mode = ADC_NOISE;
    pretrigger_simple(16);
    reg_write(A_SCORE_THRESH, 32'h0012_3456);
    check_config("test mode, before the resets");
    pulse(4, 7, 1500, 1);
    for (int i = 0; i < 100 && flags_seen == 0; i++)
      @(negedge core_clk);
    check(flags_seen == 1 && n_cand == 1, "bench: the pulse raised no candidate");
    check_counters("test mode, before the resets");

    // core_rst_n half a cycle ahead of the edge that would take a waiting read address
    fork
      u_axi.read(A_PT_PRE, data, resp, done);
      begin
        found = 1'b0;
        for (int i = 0; i < 40 && !found; i++) begin
          axi_point();
          #0.05;
          found = axi_arvalid === 1'b1 && axi_arready === 1'b1;
        end
        check(found, "bench: arready never met arvalid ahead of an edge");
        check(thru_out_valid === 1'b1, "bench: no through-bus word at the exit before the core reset");
        edges = core_edges;
        core_rst_n = 1'b0;
        #0.1;
        check(core_edges == edges, "bench: a clock edge came between core_rst_n and the check");
        check(thru_out_valid === 1'b0 && ro_valid === 1'b0,
              "test mode: thru_out_valid or ro_valid high 0.1 ns after core_rst_n fell, before any edge");
        check(axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0,
              "test mode: AXI ready high 0.1 ns after core_rst_n fell, before any edge");
        repeat (8) @(posedge core_clk);
        axi_release_point();
        core_rst_n = 1'b1;
        released = $realtime;

        // Without the synchronizer the first edge after the release takes thru_in_valid.
        repeat (2) @(posedge core_clk);
        #0.1;
        check(thru_out_valid === 1'b0, "test mode: thru_out_valid high two edges after core_rst_n rose");
        @(posedge core_clk);
        #0.1;
        check(thru_out_valid === 1'b1, "test mode: thru_out_valid low three edges after core_rst_n rose");
      end
    join
    check(done && resp === OKAY && data === 32'd64,
          $sformatf("test mode: read of PT_PRE across core_rst_n: done %0d, rresp %b, %h, expected reset value %h",
                    done, resp, data, 32'd64));
    check(u_axi.ar_time > released && u_axi.ar_time < released + 2.0 * period_ns,
          $sformatf("test mode: read address taken %0.3f ns after core_rst_n rose, not at the first edge of axi_aclk",
                    u_axi.ar_time - released));
    check_config("test mode, after core_rst_n");
    check_counters("test mode, after core_rst_n");
    reg_expect(A_STATUS, 0, "test mode: STATUS after core_rst_n");

    // axi_aresetn half a cycle ahead of the edge that would take a read response
    pretrigger_simple(16);
    reg_write(A_SCORE_THRESH, 32'h0012_3456);
    fork
      u_axi.read(A_PT_THRESH, data, resp, done);
      begin
        found = 1'b0;
        for (int i = 0; i < 40 && !found; i++) begin
          axi_point();
          #0.05;
          found = axi_rvalid === 1'b1 && axi_rready === 1'b1;
        end
        check(found, "bench: rvalid never met rready ahead of an edge");
        edges = core_edges;
        axi_aresetn = 1'b0;
        #0.1;
        check(core_edges == edges, "bench: a clock edge came between axi_aresetn and the check");
        check(axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0,
              "test mode: AXI ready high 0.1 ns after axi_aresetn fell, before any edge");
        check(axi_bvalid === 1'b0 && axi_rvalid === 1'b0,
              "test mode: bvalid or rvalid high 0.1 ns after axi_aresetn fell, before any edge");
        repeat (4) @(posedge axi_aclk);
        axi_release_point();
        axi_aresetn = 1'b1;
        released = $realtime;
      end
    join
    reg_check(A_PT_THRESH, "test mode: PT_THRESH0 right after axi_aresetn");
    check(u_axi.ar_time > released && u_axi.ar_time < released + 2.0 * period_ns,
          $sformatf("test mode: read address taken %0.3f ns after axi_aresetn rose, not at the first edge of axi_aclk",
                    u_axi.ar_time - released));
    check_config("test mode, after axi_aresetn");

    // the pre-trigger still counts after both resets
    pulse(4, 7, 1500, 1);
    for (int i = 0; i < 100 && flags_seen == 1; i++)
      @(negedge core_clk);
    check(flags_seen == 2 && n_cand == 1, "bench: the pulse after the resets raised no candidate");
    check_counters("test mode, after both resets");
  endtask

  // MBIST
  logic [18:0] mbist_expect;
  realtime     mbist_start_time;

  // a run from Update-DR of MBIST_CTRL, leaving MBIST_STATUS selected
  task automatic mbist_start();
    logic [3:0] captured;
    logic [63:0] shifted;
    u_tap.ir_scan(IR_MBIST_CTRL, captured);
    u_tap.dr_scan(2, 64'b10, shifted);
    select_update(1'b1, u_tap.t_edge);
    u_tap.dr_scan(2, 64'b11, shifted);
    mbist_start_time = u_tap.t_update;
    u_tap.ir_scan(IR_MBIST_STATUS, captured);
    m_mbist = 1'b1;
  endtask

  task automatic mbist_check(input logic [20:0] status, input string what);
    if (status[0] === 1'b1) begin
      check(status[20:2] === mbist_expect,
            $sformatf("%s: MBIST fail bits %b, expected %b", what, status[20:2], mbist_expect));
      check(status[1] === (mbist_expect != 0), $sformatf("%s: MBIST any-fail bit %b", what, status[1]));
    end
  endtask

  // capture of MBIST_STATUS at offset ns after the Update-DR that started a fresh run
  task automatic mbist_probe(input realtime offset, output bit seen);
    logic [63:0] shifted;
    realtime remaining;
    int steps;
    mbist_start();
    remaining = mbist_start_time + offset - u_tap.t_edge - 30.0;
    check(remaining >= 0, "bench: MBIST probe offset too small");
    steps = int'($floor(remaining / 10.0));
    u_tap.idle(steps);
    u_tap.stretch_ns = remaining - 10.0 * steps;
    u_tap.dr_scan(21, 64'b0, shifted);
    seen = shifted[0];
    mbist_check(shifted[20:0], $sformatf("probe at %0.2f ns", offset));
  endtask

  // first done by polling, then the edge of done by bisection over repeated runs
  task automatic mbist_measure(input int bisect, input int sweep);
    logic [63:0] shifted;
    realtime previous;
    realtime low;
    realtime high;
    realtime middle;
    bit seen;
    int polls;
    int cycles;

    mbist_start();
    previous = u_tap.t_edge;
    polls = 0;
    do begin
      previous = u_tap.t_capture;
      u_tap.dr_scan(1, 64'b0, shifted);
      polls++;
    end while (shifted[0] !== 1'b1 && polls < 1000);
    check(shifted[0] === 1'b1, "MBIST done never rose");
    u_tap.dr_scan(21, 64'b0, shifted);
    check(shifted[0] === 1'b1, "MBIST done fell");
    mbist_check(shifted[20:0], "MBIST status after done");
    high = u_tap.t_capture - mbist_start_time;
    low = previous - mbist_start_time;
    note($sformatf("MBIST done first seen by the capture %0.1f ns after Update-DR", high));

    for (int i = 0; i < bisect; i++) begin
      middle = (low + high) / 2.0;
      mbist_probe(middle, seen);
      if (seen)
        high = middle;
      else
        low = middle;
    end
    // The capture sees done through two tck stages, which are taken off. Update-DR and the start synchronizer stay in the count.
    if (bisect > 0) begin
      cycles = int'((high - 20.0) / period_ns + 0.5);
      note($sformatf("MBIST done edge at %0.2f to %0.2f ns after Update-DR", low, high));
      $display("FIGURE mbist_cycles %0d", cycles);
      check(cycles >= 5152 && cycles <= 5204,
            $sformatf("MBIST took %0d cycles, specified 5,120 plus 32 to 64", cycles));
    end

    for (int i = 0; i < sweep; i++) begin
      mbist_probe(high + (i - sweep / 3) * period_ns / 2.0 + 0.05, seen);
    end
  endtask

  task automatic mbist_release();
    logic [3:0] captured;
    logic [63:0] shifted;
    u_tap.ir_scan(IR_MBIST_CTRL, captured);
    u_tap.dr_scan(2, 64'b00, shifted);
    select_update(1'b0, u_tap.t_edge);
    m_mbist = 1'b0;
    for (int w = 0; w < 256; w++)
      wmem_known[w] = 1'b0;
  endtask

  task automatic test_mbist();
    logic [3:0] captured;
    logic [63:0] shifted;
    logic [31:0] data;

    // power-up with tck stopped, where trst_n alone keeps MBIST off
    power_up(1'b0);
    mbist_expect = 0;
    load_random(0, 1);
    load_word(85, random_word());
    load_word(170, random_word());
    load_word(255, random_word());
    check(tck === 1'b0, "bench: tck runs");
    core_cycles(6000);
    check(tdo === 1'b0 || tdo === 1'b1, "tdo unknown with tck stopped after trst_n");
    check_word(0);
    check_word(85);
    check_word(170);
    check_word(255);
    reg_check(A_DESC, "descriptor read with tck stopped");

    u_tap.start_clock();
    u_tap.step(1'b0, 1'b0, captured[0]);
    u_tap.dr_scan(32, 64'b0, shifted);
    check(shifted[31:0] === IDCODE_VALUE, $sformatf("IDCODE %h after trst_n", shifted[31:0]));
    u_tap.ir_scan(IR_MBIST_STATUS, captured);
    check(captured === 4'b0001, $sformatf("instruction register captured %b", captured));
    u_tap.dr_scan(21, 64'b0, shifted);
    check(shifted[20:0] === 21'b0, $sformatf("MBIST_STATUS %h after power-up", shifted[20:0]));
    u_tap.ir_scan(IR_MBIST_CTRL, captured);
    u_tap.dr_scan(2, 64'b0, shifted);
    check(shifted[1:0] === 2'b00, $sformatf("MBIST_CTRL %b after power-up", shifted[1:0]));
    u_tap.reset_by_tms();
    u_tap.dr_scan(32, 64'b0, shifted);
    check(shifted[31:0] === IDCODE_VALUE, "IDCODE after Test-Logic-Reset by tms");
    u_tap.ir_scan(IR_BYPASS, captured);
    u_tap.dr_scan(16, 64'hA5C3, shifted);
    check(shifted[15:0] === 16'h4B86, $sformatf("BYPASS shifted %h", shifted[15:0]));
    u_tap.ir_scan(4'b0101, captured);
    u_tap.dr_scan(16, 64'h1234, shifted);
    check(shifted[15:0] === 16'h2468, $sformatf("unused instruction shifted %h", shifted[15:0]));
    u_tap.ir_scan(IR_IDCODE, captured);
    u_tap.dr_scan(32, 64'b0, shifted);
    check(shifted[31:0] === IDCODE_VALUE, $sformatf("IDCODE %h after BYPASS", shifted[31:0]));

    // select hands the memories to MBIST and refuses functional access
    u_tap.ir_scan(IR_MBIST_CTRL, captured);
    u_tap.dr_scan(2, 64'b10, shifted);
    select_update(1'b1, u_tap.t_edge);
    core_cycles(10);
    reg_read(A_WEIGHT + 16'(128 * 85), data, SLVERR);
    reg_write(A_WEIGHT + 16'(128 * 85), $urandom, 4'hF, SLVERR);
    reg_write(A_DESC, $urandom, 4'hF, SLVERR);
    reg_read(A_DESC, data, SLVERR);
    reg_check(A_CTRL, "CTRL under MBIST select");

    mbist_measure(7, 0);
    mbist_release();
    core_cycles(10);
    load_word(3, random_word());
    check_word(3);
  endtask

  task automatic test_mbist_fault();
    int sweep;
    logic [31:0] mask;
    power_up(1'b1);
    mask = 0;
    void'($value$plusargs("mbist_expect=%h", mask));
    mbist_expect = mask[18:0];
    check(mbist_expect != 0, "bench: +mbist_expect names no macro");
    sweep = 0;
    void'($value$plusargs("mbist_sweep=%d", sweep));
    if (sweep > 0)
      mbist_measure(7, sweep);
    else
      mbist_measure(0, 0);
    mbist_release();
  endtask

  // WINDOW CONTIGUITY
  task automatic test_window();
    longint jump_word;
    power_up(1'b1);
    load_random(0, 3);
    net_one();
    pretrigger_simple(64);
    reg_write(A_CTRL, 3);
    core_cycles(6);
    check(pairs_taken == 0, "bench: the stream started before the configuration");
    noise_amp = 40;
    adc_mode = ADC_NOISE;

    // right after reset candidates are refused until PT_PRE words are written, even when the decision comes later
    ro_keep_last = 1'b1;
    ro_let_last = 1'b0;
    pulse_at_pair(40, 7, 1500, 1);
    pulse_at_pair(127, 7, 1500, 1);
    wait_pairs(150);
    check(n_stale == 2 && n_taken == 0, "bench: candidates right after reset not refused as stale");
    reg_write(A_PT_PRE, 90);
    pulse_at_pair(181, 7, 1500, 1);
    wait_pairs(200);
    check(n_taken == 1 && win_first_word == 0, "bench: the window at PT_PRE words was not taken");

    // the writer skips the held window, then passes its old place by a few words when it is released
    wait (ro_beat == BEATS - 1);
    jump_word = 768;
    wait_words(jump_word + 12);
    check(word_cnt[jump_word % MAXW] == 0 && word_pos[jump_word % MAXW] == WIN,
          "bench: the writer did not jump over the held window");
    ro_let_last = 1'b1;
    wait_readout(1);
    ro_keep_last = 1'b0;
    note($sformatf("window released with the writer %0d words past the skipped window", words_written - jump_word));

    pulse(6, 7, 1500, 1);
    wait_pairs(pairs_taken + 30);
    check(n_stale == 3, "bench: candidate right after the release not stale");
    // contiguous count PT_PRE - 1 at the candidate word, PT_PRE + 3 when the pre-trigger decides
    wait_words(jump_word + 80);
    pulse_at_pair(2 * (jump_word + 89), 7, 1500, 1);
    wait_words(jump_word + 95);
    check(n_stale == 4 && n_taken == 1, "bench: candidate at PT_PRE - 1 contiguous words not stale");
    pulse_at_pair(2 * (jump_word + 100) + 1, 7, 1500, 1);
    finish_window();
    check(n_taken == 2 && win_first_word == jump_word + 10, "bench: the window after the jump");
    check_counters("window");
    check_status_idle();
  endtask

  // DESCRIPTORS, FULL SCALE AND REFUSALS
  task automatic refused_window(input string what);
    logic [31:0] score;
    logic [31:0] cycles;
    reg_read(A_LAST_SCORE, score);
    reg_read(A_LAST_CYCLES, cycles);
    window_now(8);
    check(m_result_error, {"bench: descriptors accepted by the model: ", what});
    wait_release();
    check_status_idle();
    reg_expect(A_LAST_SCORE, score, {"LAST_SCORE after refused descriptors: ", what});
    reg_expect(A_LAST_CYCLES, cycles, {"LAST_CYCLES after refused descriptors: ", what});
    reg_write(A_STATUS, 32'h8);
    note({"refused: ", what});
  endtask

  // Until STATUS.busy falls, the registers show the decision before this window.
  task automatic watched_window(input int offset);
    logic [31:0] cycles_before;
    logic [31:0] score;
    logic [31:0] cycles;
    logic [31:0] accepts;
    logic [31:0] rejects;
    logic [31:0] status;
    int polls;
    reg_read(A_LAST_CYCLES, cycles_before);
    window_now(offset);
    polls = 0;
    do begin
      reg_read(A_LAST_SCORE, score);
      reg_read(A_LAST_CYCLES, cycles);
      reg_read(A_COUNT_ACCEPT, accepts);
      reg_read(A_COUNT_REJECT, rejects);
      read_status(status);
      if (status[1] === 1'b1) begin
        polls++;
        check(status[2:0] === 3'b011 || status[2:0] === 3'b010,
              $sformatf("STATUS %h while the window is classified", status));
        check(status[4:3] === {m_prior_accept, m_prior_error},
              $sformatf("STATUS %h while the window is classified, expected accept %0d and desc_error %0d", status,
                        m_prior_accept, m_prior_error));
        check(score === {{8{m_prior_score[23]}}, m_prior_score},
              $sformatf("LAST_SCORE %h while the window is classified, expected %h from the decision before", score,
                        {{8{m_prior_score[23]}}, m_prior_score}));
        check(cycles === cycles_before,
              $sformatf("LAST_CYCLES %0d while the window is classified, expected %0d", cycles, cycles_before));
        check(accepts === 32'(m_prior_accepts) && rejects === 32'(m_prior_rejects),
              $sformatf("COUNT_ACCEPT %0d and COUNT_REJECT %0d while the window is classified, expected %0d and %0d",
                        accepts, rejects, m_prior_accepts, m_prior_rejects));
      end
    end while (status[1] === 1'b1 && polls < 2000);
    check(polls >= 10, $sformatf("bench: only %0d polls while the window was classified", polls));
    note($sformatf("window classified under %0d polls of the result registers", polls));
    finish_window();
  endtask

  task automatic test_descriptors();
    power_up(1'b1);
    run_case("fullscale");
    fresh_core();
    run_case("fullscale_pos");
    fresh_core();

    // padding at both ends of a short channel, whose zeroed taps never read the next channel
    noise_amp = 40;
    adc_mode = ADC_NOISE;
    load_random(0, 36);
    pretrigger_simple(0);
    reg_write(A_CTRL, 3);
    reg_write(A_NUM_LAYERS, 1);
    set_layer(0, 3, 1, 1, 2, 4, 1, 0, 0, 0, 0);
    window_now(8);
    finish_window();
    set_layer(0, 3, 1, 3, 7, 5, 1, 0, 0, 0, 0);
    window_now(8);
    finish_window();

    // three layers with two column tiles, signed requantization and both activation sides
    reg_write(A_NUM_LAYERS, 3);
    set_layer(0, 3, 14, 4, 2, 512, 128, 0, 7, 11, 0);
    set_layer(1, 14, 2, 2, 3, 128, 64, 6, 9, 14, 0);
    set_layer(2, 16, 1, 1, 0, 8, 1, 20, 0, 0, 0);
    watched_window(8);
    reg_write(A_CTRL, 1);
    reg_write(A_SCORE_THRESH, 32'h80_0000);
    watched_window(8);
    reg_write(A_SCORE_THRESH, 32'h7F_FFFF);
    watched_window(8);
    check_counters("accepted descriptors");
    fresh_core();

    // refused descriptors from the cases, each releasing its window
    run_case("refuse_cin1");
    pulse(10, 7, 1500, 1);
    finish_window();
    check(n_taken == 2 && m_result_error, "bench: window after the refused one");
    check_counters("refuse_cin1 and the next window");
    fresh_core();
    run_case("refuse_cin65");
    fresh_core();

    // refusals from the bench's own descriptors
    noise_amp = 40;
    adc_mode = ADC_NOISE;
    pretrigger_simple(0);
    reg_write(A_CTRL, 3);
    reg_write(A_NUM_LAYERS, 0);
    refused_window("NUM_LAYERS 0");
    reg_write(A_NUM_LAYERS, 6);
    refused_window("NUM_LAYERS 6");
    reg_write(A_NUM_LAYERS, 1);
    set_layer(0, 3, 1, 0, 0, 512, 1, 0, 0, 0, 0);
    refused_window("stride 0");
    set_layer(0, 3, 1, 5, 0, 512, 1, 0, 0, 0, 0);
    refused_window("stride 5");
    set_layer(0, 3, 0, 1, 0, 512, 1, 0, 0, 0, 0);
    refused_window("Cout 0");
    set_layer(0, 1, 1, 1, 0, 512, 1, 0, 0, 0, 0);
    refused_window("Cin 1");
    set_layer(0, 65, 1, 1, 0, 8, 1, 0, 0, 0, 0);
    refused_window("Cin 65");
    set_layer(0, 3, 1, 1, 0, 0, 1, 0, 0, 0, 0);
    refused_window("Lin 0");
    set_layer(0, 3, 1, 1, 0, 513, 1, 0, 0, 0, 0);
    refused_window("Lin 513");
    set_layer(0, 3, 1, 1, 0, 512, 0, 0, 0, 0, 0);
    refused_window("Lout 0");
    set_layer(0, 64, 1, 1, 0, 512, 1, 0, 0, 0, 0);
    refused_window("input 4,096 words");
    set_layer(0, 8, 1, 1, 0, 8, 1, 250, 0, 0, 0);
    refused_window("weights to word 257");
    reg_write(A_NUM_LAYERS, 2);
    set_layer(0, 3, 16, 1, 3, 512, 512, 0, 1, 8, 1);
    set_layer(1, 16, 1, 1, 0, 512, 1, 6, 0, 0, 0);
    refused_window("output 1,024 words");

    // NUM_LAYERS counts only when a classification starts, so illegal values between windows refuse nothing
    reg_write(A_NUM_LAYERS, 0);
    core_cycles(300);
    check_status_idle();
    reg_write(A_NUM_LAYERS, 7);
    core_cycles(300);
    check_status_idle();

    // valid descriptors again after the refusals
    load_random(0, 3);
    net_one();
    window_now(8);
    finish_window();
    check_counters("descriptors");
    check_status_idle();
  endtask

  // FORCED CANDIDATE TESTS
  // Next to a coincidence candidate, back to back, and with CTRL.enable 0.
  task automatic test_force_trigger();
    logic [1:0] resp;
    bit done;
    int twice;
    int latency;

    fresh_core();
    run_case("force_before", 1'b1);
    fresh_core();
    run_case("force_same", 1'b1);
    fresh_core();
    twice = flag_twice;
    run_case("force_after", 1'b1);
    check(flag_twice > twice, "trig_flag was not high in two cycles in a row for force_after");
    fresh_core();
    run_case("force_twice", 1'b1);

    // disabled while samples flow, which also gives the figure from the W handshake to trig_flag
    fresh_core();
    noise_amp = 40;
    adc_valid_pct = 100;
    adc_mode = ADC_NOISE;
    pretrigger_simple(16);
    core_cycles(100);
    flag_watch_from = core_edges;
    flag_watch_edge = -1;
    force_write(force_slot(), 32'h4, 4'hF, 1'b1, resp, done);
    check(done && resp === OKAY, $sformatf("forcing write with CTRL.enable 0: done %0d, bresp %b", done, resp));
    shadow_write(A_CTRL, 32'h4, 4'hF);
    core_cycles(20);
    check(flag_watch_edge >= 0, "no trig_flag after a forcing write");
    latency = int'(flag_watch_edge - w_edge);
    $display("FIGURE force_latency_cycles %0d", latency);
    check(latency == FORCE_LATENCY, $sformatf("trig_flag %0d cycles after the W handshake of a forcing write, specified %0d",
                                              latency, FORCE_LATENCY));
    check(cand_outcome[$] == DISABLED && n_cand == 1 && n_taken == 0, "bench: forced candidate with CTRL.enable 0");
    check_counters("forced candidate with CTRL.enable 0");
    check_status_idle();
  endtask

  // STATUS.busy while the window of a forced candidate waits for samples
  task automatic gap_status();
    logic [31:0] status;
    int resume;
    wait (adc_mode == ADC_CASE);
    resume = case_force[0];
    while (resume < case_lines && !case_adc[resume][72])
      resume++;
    check(resume >= case_force[0] + 30, "bench: the gap of the case ends too soon to read STATUS in it");
    wait (mcycle >= case_start + case_force[0] + 12);
    read_status(status);
    check(mcycle < case_start + resume, "bench: STATUS was read after the samples resumed");
    check(win_state == W_FILL, "bench: the model's window is not filling in the gap");
    check(status[2:0] === 3'b010, $sformatf("STATUS %h while the forced window waits for samples", status));
  endtask

  // Taken and read out with trig_pol 0, rejected by score, and taken while adc_valid is low.
  task automatic test_force_readout();
    fresh_core();
    run_case("force", 1'b1);
    fresh_core();
    run_case("force_reject", 1'b1);
    fresh_core();
    fork
      run_case("force_gap", 1'b1);
      gap_status();
    join
    check_status_idle();
  endtask

  // Dropped while a window is held, too early after reset, and taken at PT_PRE words.
  task automatic test_force_window();
    int windows;
    windows = ro_windows;
    ro_keep_last = 1'b1;
    ro_let_last = 1'b0;
    window_now(8);
    wait (ro_beat == BEATS - 1);
    reg_write(A_CTRL, 32'h7);
    core_cycles(20);
    check(cand_outcome[$] == BUSY && cand_pol[$] == 0, "bench: forced candidate while a window is held not busy");
    check_counters("forced candidate while a window is held");
    ro_let_last = 1'b1;
    wait_readout(windows + 1);
    ro_keep_last = 1'b0;

    // the trigger word of the next forced window counts the busy one
    wait_words(words_written + 140);
    reg_write(A_CTRL, 32'h7);
    check(cand_outcome[$] == TAKEN && win_pol == 0 && win_busy == 16'(n_busy),
          "bench: forced candidate after the release not taken");
    finish_window();
    check_counters("forced window after a busy one");

    fresh_core();
    net_one();
    pretrigger_simple(64);
    noise_amp = 40;
    adc_valid_pct = 100;
    adc_mode = ADC_NOISE;
    force_at_word(10, 32'h7);
    check(cand_outcome[$] == STALE, "bench: forced candidate 10 words after reset not stale");
    force_at_word(63, 32'h7);
    check(cand_outcome[$] == STALE, "bench: forced candidate at PT_PRE - 1 words not stale");
    check_counters("forced candidates too early after reset");
    fresh_core();
    net_one();
    pretrigger_simple(64);
    adc_mode = ADC_NOISE;
    force_at_word(64, 32'h7);
    check(cand_outcome[$] == TAKEN && win_first_word == 0, "bench: forced candidate at PT_PRE words not taken");
    finish_window();
    check_counters("forced window at PT_PRE words");
    check_status_idle();
  endtask

  // Each reset alone around a forcing write, and a forcing write in the first cycle after each reset.
  task automatic test_force_resets();
    logic [1:0] resp;
    logic [1:0] resp_second;
    bit done;
    longint handshake;
    longint writes;

    noise_amp = 40;
    adc_valid_pct = 100;
    adc_mode = ADC_NOISE;
    load_random(0, 3);
    net_one();
    pretrigger_simple(16);
    reg_write(A_SCORE_THRESH, 32'h7F_FFFF);
    core_cycles(60);

    // core_rst_n from the cycle after the handshake on: the write is lost before its application
    // edge and cleared after it, with its forced candidate
    for (int off = 0; off < 6; off++) begin
      handshake = force_slot();
      fork
        force_write(handshake, 32'h5, 4'hF, off >= 2, resp, done);
        begin
          while (core_edges < handshake + off)
            @(negedge core_clk);
          core_rst_n = 1'b0;
          core_cycles(8);
          axi_release_point();
          core_rst_n = 1'b1;
        end
      join
      check(done && resp === ((off < 2) ? SLVERR : OKAY),
            $sformatf("forcing write with core_rst_n %0d cycles after its handshake: done %0d, bresp %b", off, done, resp));
      core_cycles(6);
      check_config($sformatf("core_rst_n %0d cycles after a forcing write", off));
      check_counters($sformatf("core_rst_n %0d cycles after a forcing write", off));
      reg_expect(A_STATUS, 0, "STATUS after a core reset around a forcing write");
    end

    // axi_aresetn before the handshake stops the write; from the handshake on the write is applied
    // with its force and its response is lost
    net_one();
    pretrigger_simple(16);
    reg_write(A_SCORE_THRESH, 32'h7F_FFFF);
    core_cycles(60);
    for (int off = -2; off < 4; off++) begin
      if (off == -1)
        continue;
      handshake = force_slot();
      fork
        force_write(handshake, 32'h5, 4'hF, off >= 0, resp, done);
        begin
          while (core_edges < handshake + off)
            @(negedge core_clk);
          axi_aresetn = 1'b0;
          repeat (4) @(posedge axi_aclk);
          axi_release_point();
          axi_aresetn = 1'b1;
        end
      join
      check(!done, $sformatf("forcing write with axi_aresetn %0d cycles after its handshake answered %b", off, resp));
      if (off >= 0) begin
        shadow_write(A_CTRL, 32'h5, 4'hF);
        check(cand_outcome[$] == TAKEN && win_pol == 0, "bench: forced candidate across axi_aresetn not taken");
        finish_window();
      end
      reg_check(A_CTRL, $sformatf("CTRL with axi_aresetn %0d cycles after a forcing write", off));
      check_counters($sformatf("axi_aresetn %0d cycles after a forcing write", off));
      reg_write(A_CTRL, 0);
    end

    // core_rst_n alone with the write waiting on the bus, which takes it at the first edge it may
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(2);
    fork
      u_axi.write(A_CTRL, 32'h5, 4'hF, resp, done);
      begin
        core_cycles(8);
        axi_release_point();
        core_rst_n = 1'b1;
        handshake = core_edges + 6;
        check(axi_rising(handshake), "bench: the third edge after the release is not a rising edge of axi_aclk");
        force_plan(handshake, 32'h5, 4'hF);
      end
    join
    check(done && resp === OKAY && aw_edge == handshake && w_edge == handshake,
          $sformatf("forcing write across core_rst_n: done %0d, bresp %b, taken at edges %0d and %0d, expected %0d",
                    done, resp, aw_edge, w_edge, handshake));
    shadow_write(A_CTRL, 32'h5, 4'hF);
    core_cycles(10);
    check(cand_outcome[$] == STALE && cand_word[$] == 0, "bench: forced candidate right after core_rst_n not stale");
    check_counters("forcing write in the first cycle after core_rst_n");

    // A forcing write taken before core_rst_n waits behind an unanswered write and starts only
    // after the reset. It is lost to the reset, so it answers SLVERR and forces nothing.
    reg_write(A_CTRL, 0);
    writes = u_axi.w_count;
    u_axi.pair_hold = 1'b1;
    u_axi.pair_release = 1'b0;
    fork
      u_axi.write_pair(A_PT_PRE, 32'd20, 4'hF, A_CTRL, 32'h5, 4'hF, resp, resp_second, done);
      begin
        wait (u_axi.w_count == writes + 2);
        core_cycles(2);
        core_rst_n = 1'b0;
        core_cycles(8);
        axi_release_point();
        core_rst_n = 1'b1;
        core_cycles(20);
        u_axi.pair_release = 1'b1;
      end
    join
    u_axi.pair_hold = 1'b0;
    check(done && resp === OKAY && resp_second === SLVERR,
          $sformatf("forcing write lost to core_rst_n behind a pending response: done %0d, bresp %b then %b", done, resp,
                    resp_second));
    core_cycles(20);
    check_config("after a forcing write lost to core_rst_n");
    check_counters("after a forcing write lost to core_rst_n");

    // axi_aresetn alone, then a forcing write for the first edge that may take it
    net_one();
    pretrigger_simple(16);
    reg_write(A_SCORE_THRESH, 32'h7F_FFFF);
    core_cycles(60);
    @(negedge core_clk);
    axi_aresetn = 1'b0;
    repeat (4) @(posedge axi_aclk);
    axi_release_point();
    axi_aresetn = 1'b1;
    force_write(core_edges + 6, 32'h5, 4'hF, 1'b1, resp, done);
    check(done && resp === OKAY, $sformatf("forcing write in the first cycle after axi_aresetn: done %0d, bresp %b", done,
                                           resp));
    shadow_write(A_CTRL, 32'h5, 4'hF);
    check(cand_outcome[$] == TAKEN, "bench: forced candidate right after axi_aresetn not taken");
    finish_window();
    check_counters("forcing write in the first cycle after axi_aresetn");
    check_config("after the forcing writes around resets");
    check_status_idle();
  endtask

  // Counted and never taken while MBIST holds the memories.
  task automatic test_force_mbist();
    mbist_start();
    core_cycles(50);
    reg_write(A_CTRL, 32'h5);
    core_cycles(20);
    check(cand_outcome[$] == MBIST, "bench: forced candidate under MBIST");
    check_counters("forced candidate under MBIST");
    mbist_release();
    core_cycles(10);
    reg_write(A_CTRL, 32'h5);
    core_cycles(20);
    check(cand_outcome[$] == STALE, "bench: forced candidate after MBIST not stale");
    check_counters("forced candidate after MBIST");
  endtask

  // MBIST WITH SAMPLES FLOWING
  // a whole run from the TAP, polled until done and then deselected
  task automatic mbist_whole_run(input string what);
    logic [63:0] shifted;
    int polls;
    mbist_start();
    polls = 0;
    do begin
      u_tap.dr_scan(1, 64'b0, shifted);
      polls++;
    end while (shifted[0] !== 1'b1 && polls < 1000);
    u_tap.dr_scan(21, 64'b0, shifted);
    check(shifted[0] === 1'b1, $sformatf("%s: MBIST done %b after %0d polls", what, shifted[0], polls));
    mbist_check(shifted[20:0], what);
    mbist_release();
  endtask

  // Words completed while MBIST holds the macros are lost, so a forced candidate delay cycles after
  // select is cleared is stale, and the next window holds only samples taken after the run.
  task automatic mbist_then_window(input int delay);
    string what;
    what = $sformatf("forced candidate %0d cycles after MBIST", delay);
    check_status_idle();
    mbist_whole_run(what);
    core_cycles(delay);
    reg_write(A_PT_PRE, 127);
    reg_write(A_CTRL, 32'h7);
    core_cycles(20);
    check(cand_outcome[$] == STALE, {"bench: not stale, ", what});
    check_counters(what);

    // MBIST overwrote the weights
    load_random(0, 3);
    net_one();
    core_cycles(300);
    reg_write(A_CTRL, 32'h7);
    check(cand_outcome[$] == TAKEN, {"bench: the window after it not taken, ", what});
    finish_window();
    check_counters({"window after the ", what});
    reg_write(A_CTRL, 0);
  endtask

  // trst_n after a whole run, then the documented program: the select update of step 3 starts nothing,
  // so done still shows the run before, and steps 4 to 7 read done at the 372nd rising edge of tck.
  task automatic trst_after_run(input realtime low_ns);
    logic [3:0] captured;
    logic [63:0] shifted;
    realtime start;
    string what;

    what = $sformatf("trst_n low for %0.1f ns after a run", low_ns);
    @(negedge tck);
    #1.3;
    u_tap.trst_n = 1'b0;
    #(low_ns);
    u_tap.trst_n = 1'b1;
    u_tap.step(1'b0, 1'b0, captured[0]);
    u_tap.ir_scan(IR_MBIST_CTRL, captured);
    check(captured === 4'b0001, $sformatf("%s: instruction register captured %b", what, captured));
    u_tap.dr_scan(2, 64'b10, shifted);
    select_update(1'b1, u_tap.t_edge);
    m_mbist = 1'b1;
    u_tap.idle(30);
    u_tap.ir_scan(IR_MBIST_STATUS, captured);
    u_tap.dr_scan(21, 64'b0, shifted);
    check(shifted[0] === 1'b1, $sformatf("%s: MBIST_STATUS %h 30 tck cycles after the select update, done %b", what,
                                         shifted[20:0], shifted[0]));
    mbist_check(shifted[20:0], {what, ", after the select update"});

    // steps 4 to 7
    u_tap.ir_scan(IR_MBIST_CTRL, captured);
    u_tap.dr_scan(2, 64'b11, shifted);
    start = u_tap.t_edge;
    u_tap.ir_scan(IR_MBIST_STATUS, captured);
    u_tap.idle(359);
    u_tap.dr_scan(21, 64'b0, shifted);
    check(u_tap.t_capture > start + 3719.9 && u_tap.t_capture < start + 3720.1,
          $sformatf("bench: step 7 captured %0.2f ns after the start", u_tap.t_capture - start));
    check(shifted[0] === 1'b1, $sformatf("%s: MBIST_STATUS %h at the 372nd rising edge of tck after the start, done %b",
                                         what, shifted[20:0], shifted[0]));
    mbist_check(shifted[20:0], {what, ", step 7"});
    mbist_release();
  endtask

  // Updates that leave run at 1 start nothing, even across a change of select, so done keeps the run before.
  task automatic mbist_run_kept();
    logic [3:0] captured;
    logic [63:0] shifted;
    int polls;
    mbist_start();
    polls = 0;
    do begin
      u_tap.dr_scan(1, 64'b0, shifted);
      polls++;
    end while (shifted[0] !== 1'b1 && polls < 1000);
    check(shifted[0] === 1'b1, "MBIST done never rose ahead of the updates that keep run at 1");
    u_tap.ir_scan(IR_MBIST_CTRL, captured);
    u_tap.dr_scan(2, 64'b11, shifted);
    u_tap.dr_scan(2, 64'b01, shifted);
    select_update(1'b0, u_tap.t_edge);
    m_mbist = 1'b0;
    u_tap.dr_scan(2, 64'b11, shifted);
    select_update(1'b1, u_tap.t_edge);
    m_mbist = 1'b1;
    u_tap.idle(30);
    u_tap.ir_scan(IR_MBIST_STATUS, captured);
    u_tap.dr_scan(21, 64'b0, shifted);
    check(shifted[0] === 1'b1, $sformatf("MBIST_STATUS %h after updates that keep run at 1, done %b", shifted[20:0],
                                         shifted[0]));
    mbist_check(shifted[20:0], "after updates that keep run at 1");
    mbist_release();
  endtask

  task automatic test_mbist_samples();
    int delays [5] = '{4, 11, 19, 28, 40};
    realtime lows [3] = '{10.0, 12.5, 15.0};
    noise_amp = 40;
    adc_valid_pct = 100;
    adc_mode = ADC_NOISE;
    reg_write(A_CTRL, 0);
    net_one();
    core_cycles(100);
    foreach (delays[i])
      mbist_then_window(delays[i]);

    mbist_whole_run("run before trst_n");
    foreach (lows[i])
      trst_after_run(lows[i]);
    mbist_run_kept();
    check_counters("MBIST with samples flowing");
    check_status_idle();
  endtask

  // CTRL bit 2 reads 0, and the ID register carries the revision.
  task automatic test_force_axi();
    reg_expect(A_ID, {ID_VALUE[31:16], 8'(columns), ID_VALUE[7:0]}, "ID");
    reg_write(A_CTRL, 32'h6);
    reg_expect(A_CTRL, 32'h2, "CTRL after a forcing write");
    reg_write(A_CTRL, 32'hFFFF_FFFC);
    reg_expect(A_CTRL, 32'h0, "CTRL after a forcing write with every other bit set");
    reg_write(A_CTRL, 32'h0000_0007, 4'hE);
    reg_expect(A_CTRL, 32'h0, "CTRL after a write without byte 0");
    core_cycles(20);
    check(n_cand >= 2 && cand_outcome[$] == DISABLED, "bench: forcing writes to CTRL");
    check_counters("forcing writes to CTRL");
  endtask


  // RELEASE RACE
  // Window A is taken on word RACE_WORD, so it holds ring positions 36 to 163, and a candidate comes
  // near the release of A on a later word.
  localparam int RACE_WORD = 100;
  localparam int RACE_READOUT = 0;
  localparam int RACE_REJECT = 1;
  localparam int RACE_REFUSE = 2;

  longint release_low;                  // the release edge of A lies this many edges after its freeze or later
  longint release_high;                 // and this many or fewer

  function automatic string race_kind(input int kind);
    if (kind == RACE_REJECT)
      return "rejected";
    return "refused";
  endfunction

  // edge that takes the given pair, with a pair taken in every cycle
  function automatic longint pair_edge(input longint pair);
    return core_edges + 1 + pair - pairs_taken;
  endfunction

  task automatic race_start(input int kind);
    fresh_core();
    net_one();
    if (kind == RACE_REFUSE)
      reg_write(A_NUM_LAYERS, 0);
    if (kind == RACE_REJECT)
      reg_write(A_SCORE_THRESH, 32'h7F_FFFF);
    reg_write(A_PT_PAIRS, 4);
    reg_write(A_PT_PRE, 64);
    reg_write(A_PT_THRESH, 100_000);
    reg_write(A_CTRL, (kind == RACE_REJECT) ? 1 : 3);
    ro_keep_last = kind == RACE_READOUT;
    ro_let_last = 1'b0;
    ro_last_at = -1;
    noise_amp = 40;
    adc_valid_pct = 100;
    adc_mode = ADC_NOISE;
    force_at_word(RACE_WORD, reg_ctrl | 32'h4);
    check(cand_outcome[$] == TAKEN && win_first_pos == RACE_WORD - 64, "bench: window A of the release race not taken");
  endtask

  // The sink takes the last beat of A at edge L, so A is released at L + 1 while the writer comes back to
  // A's first word. A candidate on the word just before A then reaches its coincidence stage gap edges
  // after L, and is taken only from L + 7 on, with its window in ring order.
  task automatic race_readout(input int gap, input bit first_pair);
    longint word;
    longint pair;
    longint take_edge;
    longint last_edge;
    string which;
    string what;

    which = first_pair ? "first" : "second";
    what = $sformatf("coincidence stage %0d edges after the last beat of A, %s pair", gap, which);
    race_start(RACE_READOUT);
    @(negedge core_clk);
    word = RACE_WORD - 64 - 1 + RING;
    pair = 2 * word + (first_pair ? 0 : 1);
    take_edge = pair_edge(pair);
    last_edge = take_edge + 6 - gap;
    pulse_at_pair(pair, 1, 300, 1);
    ro_last_at = last_edge;
    while (core_edges + 1 < last_edge)
      @(negedge core_clk);
    check(ro_beat == BEATS - 1 && ro_valid === 1'b1, {"bench: the last beat of A is not waiting, ", what});
    while (core_edges < take_edge + 12 || core_edges < last_edge + 2)
      @(negedge core_clk);
    ro_keep_last = 1'b0;
    ro_last_at = -1;
    check(ro_last_edge == last_edge,
          $sformatf("bench: the last beat of A was taken at edge %0d, planned %0d", ro_last_edge, last_edge));
    check(word_pos[word % MAXW] == RACE_WORD - 65 && cand_word[$] == word &&
          cand_outcome[$] == (gap >= 7 ? TAKEN : BUSY), {"bench: candidate of the release race, ", what});
    check_counters({"release race, ", what});

    // the window of the candidate, or else the next window, which starts after the writer's jump
    if (cand_outcome[$] != TAKEN)
      force_at_word(word + 66, 32'h7);
    finish_window();
    check_counters({"release race, window after it, ", what});
  endtask

  // Back-to-back STATUS reads from from_edge until busy reads 0 or a read reaches until_edge, where
  // the next window may be taken. Each read takes STATUS at an edge between its address handshake
  // and the edge that raises rvalid, which bounds the release.
  task automatic release_polls(input longint from_edge, input longint until_edge);
    logic [31:0] status;
    logic [1:0] resp;
    bit done;
    int polls;
    while (core_edges < from_edge)
      @(negedge core_clk);
    polls = 0;
    do begin
      u_axi.read(A_STATUS, status, resp, done);
      check(done && resp === OKAY, "STATUS read while window A is classified");
      polls++;
      if (r_rise_edge <= until_edge) begin
        if (status[1] === 1'b1 && ar_edge - freeze_edge > release_low)
          release_low = ar_edge - freeze_edge;
        if (status[1] === 1'b0 && r_rise_edge - 1 - freeze_edge < release_high)
          release_high = r_rise_edge - 1 - freeze_edge;
      end
    end while (status[1] === 1'b1 && ar_edge < until_edge && polls < 2000);
    if (win_state == W_HELD && win_release_edge < 0)
      model_release();
  endtask

  // A rejected or refused window is released at the edge at which STATUS.busy falls. The polls of the
  // first runs bound that edge, and a later run puts a candidate at offset edges after the freeze. Where
  // the bounds leave the outcome open, the candidate's window is left to be rejected or refused, so
  // that the counters alone show whether it was taken.
  localparam int RACE_NONE = 0;
  localparam int RACE_KNOWN = 1;
  localparam int RACE_OPEN = 2;

  task automatic race_release(input int kind, input int phase, input int mode, input longint offset, output bit taken);
    logic [31:0] status;
    logic [31:0] busy;
    logic [31:0] count;
    longint pair;
    longint low;
    longint high;
    string what;

    what = $sformatf("%s window, candidate %0d edges after the freeze", race_kind(kind), offset);
    race_start(kind);
    wait (win_state == W_HELD);
    @(negedge core_clk);
    low = release_low;
    high = release_high;
    if (mode != RACE_NONE) begin
      win_release_edge = freeze_edge + high;
      pair = pairs_taken + (freeze_edge + offset) - (core_edges + 1);
      pulse_at_pair(pair, 1, 300, 1);
    end
    release_polls(freeze_edge + 10 + phase, (mode == RACE_NONE) ? freeze_edge + 100_000 : freeze_edge + offset + 6);

    // settings for the next window once A is released
    while (mode != RACE_NONE && core_edges < freeze_edge + high + 2)
      @(negedge core_clk);
    if (mode != RACE_OPEN) begin
      if (kind == RACE_REJECT)
        reg_write(A_CTRL, 3);
      else
        reg_write(A_NUM_LAYERS, 1);
    end
    taken = 1'b0;
    if (mode != RACE_NONE) begin
      while (core_edges < freeze_edge + offset + 2)
        @(negedge core_clk);
      check(cand_outcome[$] == ((offset < high) ? BUSY : TAKEN), {"bench: candidate of the release race, ", what});
      check(mode == RACE_OPEN || offset < low || offset >= high, {"bench: outcome of the release race open, ", what});
      if (cand_outcome[$] == TAKEN)
        finish_window();
    end
    core_cycles(20);
    if (mode == RACE_OPEN) begin
      wait_idle(200, status);
      reg_read(A_COUNT_BUSY, busy);
      reg_read(A_COUNT_TAKEN, count);
      taken = count == 32'(n_taken + 1);
      check((busy == 32'(n_busy) && count == 32'(n_taken)) || (busy == 32'(n_busy - 1) && taken),
            $sformatf("release race, %s: COUNT_BUSY %0d and COUNT_TAKEN %0d, expected %0d and %0d or one taken", what,
                      busy, count, n_busy, n_taken));
    end else begin
      check_counters({"release race, ", what});
      taken = cand_outcome.size() > 0 && cand_outcome[$] == TAKEN && mode == RACE_KNOWN;
    end
    if (kind == RACE_REFUSE)
      reg_write(A_STATUS, 32'h8);
  endtask

  task automatic test_release_race();
    int mode;
    bit taken;
    bit seen_taken;
    longint step;

    load_random(0, 3);
    for (int gap = 0; gap <= 7; gap++)
      race_readout(gap, 1'b0);
    race_readout(6, 1'b1);
    race_readout(7, 1'b1);

    // Reads come every eight edges, so four runs with their polls two edges apart bound the release to
    // about four edges.
    for (int kind = RACE_REJECT; kind <= RACE_REFUSE; kind++) begin
      release_low = 0;
      release_high = 1_000_000;
      for (int phase = 0; phase < 4; phase++)
        race_release(kind, 2 * phase, RACE_NONE, 0, taken);
      note($sformatf("release of a %s window %0d to %0d edges after its freeze", race_kind(kind), release_low,
                     release_high));
      check(release_high - release_low <= 4, $sformatf("bench: STATUS polls bound the release only to %0d to %0d edges",
                                                       release_low, release_high));

      // candidates whose coincidence stage comes from the earliest release edge to seven edges after the latest
      seen_taken = 1'b0;
      step = -1;
      for (longint offset = release_low - 6; offset <= release_high + 1; offset++) begin
        mode = (offset < release_low || offset >= release_high) ? RACE_KNOWN : RACE_OPEN;
        race_release(kind, 2 * int'(offset % 4), mode, offset, taken);
        check(!seen_taken || taken, $sformatf("a candidate %0d edges after the freeze of a %s window was not taken, %s",
                                              offset, race_kind(kind), "though an earlier one was"));
        if (taken && !seen_taken)
          step = offset;
        seen_taken |= taken;
      end
      note($sformatf("candidates after a %s window taken from %0d edges after its freeze", race_kind(kind), step));
      check(release_low <= release_high,
            $sformatf("STATUS.busy fell %0d to %0d edges after the freeze in different runs", release_low, release_high));
    end
    check_status_idle();
  endtask

  // MAIN
  initial begin
    errors = 0;
    armed = 1'b0;
    trst_released = 1'b0;
    core_rst_seen = 1'b0;
    core_up = 0;
    take_delay = TAKE_DELAY;
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    adc_valid = 1'b0;
    adc_data = '0;
    ro_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    adc_mode = ADC_OFF;
    adc_valid_pct = 100;
    noise_amp = 40;
    case_active = 1'b0;
    case_lines = 0;
    case_start = 0;
    ro_ready_pct = 100;
    ro_stall_pct = 0;
    ro_stall_left = 0;
    ro_keep_last = 1'b0;
    ro_let_last = 1'b0;
    ro_windows = 0;
    ro_beats_total = 0;
    ro_stalls = 0;
    windows_taken = 0;
    windows_frozen = 0;
    windows_released = 0;
    flags_seen = 0;
    latency_max = 0;
    latency_min = 1000;
    columns = 12;
    m_mbist = 1'b0;
    lost_open = 1'b0;
    lost_from = 0;
    lost_to = -1;
    lost_maybe = -1;
    ro_last_at = -1;
    ro_last_edge = -1;
    rate_first = -1;
    for (int t = 0; t < 256; t++)
      wmem_known[t] = 1'b0;
    shadow_reset();
    model_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("run %s, core_clk period %0.3f ns", test_name, period_ns));

    // Every reset falls shortly after time 0, so that flops with an asynchronous reset see an edge from any start state.
    #0.1;
    core_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    u_tap.trst_n = 1'b0;
    if (test_name != "workload" && test_name != "trigger" && test_name != "thru" && test_name != "readout" &&
        test_name != "axi" && test_name != "resets" && test_name != "mbist" && test_name != "mbist_fault" &&
        test_name != "window" && test_name != "descriptors" && test_name != "test_mode_resets") begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1'b1;
  end

  // Each run has a process of its own, which keeps the compiled bench small.

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "trigger") begin
      test_trigger();
      test_force_trigger();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "thru") begin
      test_thru();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "readout") begin
      test_readout();
      test_force_readout();
      test_readout_rate();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "axi") begin
      test_axi();
      test_force_axi();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      test_force_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "test_mode_resets") begin
      test_test_mode_resets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist") begin
      test_mbist();
      test_force_mbist();
      test_mbist_samples();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mbist_fault") begin
      test_mbist_fault();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "window") begin
      test_window();
      test_force_window();
      test_release_race();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "descriptors") begin
      test_descriptors();
      finish_run();
    end
  end

  task automatic finish_run();
    core_cycles(20);
    errors += u_axi.errors + u_thru.errors;
    check(flag_due.size() == 0, $sformatf("%0d candidates still wait for trig_flag", flag_due.size()));
    check(force_edge.size() == 0, $sformatf("%0d planned forced candidates never met the model", force_edge.size()));
    note($sformatf("run %s: %0d errors, %0d trig_flag pulses, %0d readout beats, %0d through-bus words", test_name,
                   errors, flags_seen, ro_beats_total, u_thru.beats));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
