// Window state, candidate decisions and event counters.
module event_control #(
  parameter int CANDIDATE_LATENCY = 6   // cycles from the input register to the candidate
) (
  input  logic        clk,
  input  logic        rst_n,

  // candidates, with the word of the completing pair
  input  logic        candidate,
  input  logic [2:0]  candidate_pol,
  input  logic [1:0]  candidate_bank,
  input  logic [7:0]  candidate_address,
  input  logic [7:0]  candidate_contiguous,
  input  logic [15:0] candidate_time,
  input  logic        word_done,            // a word completed, on the candidate's timeline

  // configuration
  input  logic        cfg_enable,
  input  logic        cfg_accept_all,
  input  logic [6:0]  cfg_pt_pre,
  input  logic [23:0] cfg_score_thresh,
  input  logic        bist_sel,

  // window
  output logic [1:0]  window_first_bank,
  output logic [7:0]  window_first_address,
  output logic [1:0]  window_after_bank,
  output logic [7:0]  window_after_address,
  output logic [15:0] window_time,
  output logic [2:0]  window_pol,
  output logic [15:0] window_taken,
  output logic [15:0] window_busy,
  output logic [15:0] window_stale,
  output logic [6:0]  window_pre,

  // sequence
  output logic        copy_start,
  input  logic        copy_done,
  input  logic        cls_done,
  input  logic [23:0] cls_score,
  input  logic        cls_error,
  output logic        readout_start,
  input  logic        readout_done,

  // status
  output logic        st_frozen,
  output logic        st_busy,
  output logic        st_readout,
  output logic        st_desc_error_pulse,
  output logic        st_decision_pulse,
  output logic        st_decision_accept,
  output logic [23:0] st_last_score,
  output logic [31:0] st_last_cycles,
  output logic [31:0] cnt_cand,
  output logic [31:0] cnt_busy,
  output logic [31:0] cnt_stale,
  output logic [31:0] cnt_taken,
  output logic [31:0] cnt_accept,
  output logic [31:0] cnt_reject
);

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    COPY,
    CLASSIFY,
    READOUT
  } state_t;

  localparam logic [7:0] WINDOW_WORDS = 8'd128;

  state_t state;

  // PT_PRE IN RING UNITS
  // PT_PRE is registered, then split into 3q + r, so the window start is a
  // short subtraction in bank and address. q is taken as (PT_PRE * 171) >> 9,
  // which is exact for 0 to 127. The setting takes effect two cycles late.
  logic [6:0] pre_setting;
  logic [5:0] quotient;
  logic [1:0] remainder;
  logic [5:0] pre_quotient;
  logic [1:0] pre_remainder;
  logic [6:0] pre_value;

  assign quotient = 6'((15'(pre_setting) * 15'd171) >> 9);
  assign remainder = 2'(pre_setting - 7'(3 * quotient));

  always_ff @(posedge clk) begin
    pre_setting <= cfg_pt_pre;
    pre_value <= pre_setting;
    pre_quotient <= quotient;
    pre_remainder <= remainder;
  end

  // CANDIDATE DECISION
  logic       considered;
  logic       fresh;
  logic       take;
  logic       drop_busy;
  logic       drop_stale;
  logic       borrow;
  logic [1:0] first_bank;
  logic [7:0] first_address;
  logic [7:0] remaining;                    // words of the window still to be written

  // A candidate reaches this stage CANDIDATE_LATENCY cycles after its pair was in the input
  // register, where the trace buffer decided whether the next word jumps over the frozen
  // window. A window released in those cycles may already have been jumped over for the
  // words after the candidate word, so a candidate is taken only when the window was not
  // frozen in any of them, and is counted busy otherwise.
  logic [CANDIDATE_LATENCY-1:0] frozen_history;   // bit i: frozen i+1 cycles ago
  logic                         writer_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen_history <= '0;
    end else begin
      frozen_history <= {frozen_history[CANDIDATE_LATENCY-2:0], st_frozen};
    end
  end

  assign writer_free = (state == IDLE) & ~|frozen_history;
  assign considered = candidate & cfg_enable & ~bist_sel;
  assign fresh = candidate_contiguous >= {1'b0, pre_value};
  assign take = considered & writer_free & fresh;
  assign drop_busy = considered & ~writer_free;
  assign drop_stale = considered & writer_free & ~fresh;

  assign borrow = candidate_bank < pre_remainder;
  assign first_bank = borrow ? candidate_bank + 2'd3 - pre_remainder : candidate_bank - pre_remainder;
  assign first_address = candidate_address - {2'd0, pre_quotient} - {7'd0, borrow};

  // The window ends 128 words after its first word, which is 42 addresses and two banks on.
  assign window_after_bank = (window_first_bank == 2'd0) ? 2'd2 : window_first_bank - 2'd1;
  assign window_after_address = window_first_address + ((window_first_bank == 2'd0) ? 8'd42 : 8'd43);

  always_ff @(posedge clk) begin
    if (take) begin
      window_first_bank <= first_bank;
      window_first_address <= first_address;
      window_time <= candidate_time;
      window_pol <= candidate_pol;
      window_taken <= cnt_taken[15:0] + 16'd1;
      window_busy <= cnt_busy[15:0];
      window_stale <= cnt_stale[15:0];
      window_pre <= pre_value;
    end
  end

  // CLASSIFIER RESULT
  // The answer and its comparison are registered first and decided a cycle later.
  logic        result_done;
  logic        result_error;
  logic [23:0] result_score;
  logic        accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_done <= 1'b0;
      result_error <= 1'b0;
    end else begin
      result_done <= cls_done;
      result_error <= cls_error;
    end
  end

  always_ff @(posedge clk) begin
    result_score <= cls_score;
    accept <= cfg_accept_all | ($signed(cls_score) > $signed(cfg_score_thresh));
  end

  // WINDOW STATE
  // FILL counts the window's words from the candidate word on, so the
  // window freezes the cycle after its last word is written.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      remaining <= '0;
      copy_start <= 1'b0;
      readout_start <= 1'b0;
      st_desc_error_pulse <= 1'b0;
      st_decision_pulse <= 1'b0;
      st_decision_accept <= 1'b0;
    end else begin
      copy_start <= 1'b0;
      readout_start <= 1'b0;
      st_desc_error_pulse <= 1'b0;
      st_decision_pulse <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state <= FILL;
            remaining <= WINDOW_WORDS - {1'b0, pre_value} - {7'd0, word_done};
          end
        end
        FILL: begin
          if (remaining == 8'd0) begin
            state <= COPY;
            copy_start <= 1'b1;
          end else if (word_done) begin
            remaining <= remaining - 8'd1;
          end
        end
        COPY: begin
          if (copy_done) begin
            state <= CLASSIFY;
          end
        end
        CLASSIFY: begin
          if (result_done && result_error) begin
            state <= IDLE;
            st_desc_error_pulse <= 1'b1;
          end else if (result_done) begin
            st_decision_pulse <= 1'b1;
            st_decision_accept <= accept;
            if (accept) begin
              state <= READOUT;
              readout_start <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        READOUT: begin
          if (readout_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign st_frozen = (state == COPY) | (state == CLASSIFY) | (state == READOUT);
  assign st_busy = (state == FILL) | (state == COPY) | (state == CLASSIFY);
  assign st_readout = state == READOUT;

  // CLASSIFICATION CYCLES
  // cycles counts from the first copy cycle, so at the decision it holds one less than the figure.
  logic [31:0] cycles;
  logic        decide;

  assign decide = (state == CLASSIFY) & result_done & ~result_error;

  always_ff @(posedge clk) begin
    if (copy_start) begin
      cycles <= 32'd1;
    end else begin
      cycles <= cycles + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_last_score <= '0;
      st_last_cycles <= '0;
    end else if (decide) begin
      st_last_score <= result_score;
      st_last_cycles <= cycles + 32'd1;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_cand <= '0;
      cnt_busy <= '0;
      cnt_stale <= '0;
      cnt_taken <= '0;
      cnt_accept <= '0;
      cnt_reject <= '0;
    end else begin
      if (candidate) begin
        cnt_cand <= cnt_cand + 32'd1;
      end
      if (drop_busy) begin
        cnt_busy <= cnt_busy + 32'd1;
      end
      if (drop_stale) begin
        cnt_stale <= cnt_stale + 32'd1;
      end
      if (take) begin
        cnt_taken <= cnt_taken + 32'd1;
      end
      if (decide & accept) begin
        cnt_accept <= cnt_accept + 32'd1;
      end
      if (decide & ~accept) begin
        cnt_reject <= cnt_reject + 32'd1;
      end
    end
  end

endmodule
