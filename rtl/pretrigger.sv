// Energy pre-trigger with threshold, hold and coincidence per polarization.
module pretrigger #(
  parameter int TAG_WIDTH = 1,
  parameter int TAG_DEPTH = 6   // the candidate register's stage after the input register
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,    // lightly loaded copy for the port gate
  input  logic                 pair_valid,
  input  logic [71:0]          pair_data,
  input  logic [TAG_WIDTH-1:0] pair_tag,
  input  logic [4:0]           cfg_pt_pairs,
  input  logic [1:0]           cfg_pt_coinc_count,
  input  logic [3:0]           cfg_pt_coinc_window,
  input  logic [31:0]          cfg_pt_thresh0,
  input  logic [31:0]          cfg_pt_thresh1,
  input  logic [31:0]          cfg_pt_thresh2,
  input  logic                 force_request,
  output logic                 candidate,
  output logic [2:0]           candidate_pol,
  output logic [TAG_WIDTH-1:0] candidate_tag,
  output logic                 trig_flag,
  output logic [2:0]           trig_pol
);

  localparam int HISTORY = 16;

  function automatic logic enough(input logic [2:0] held, input logic [1:0] need);
    logic [1:0] count;
    count = {1'b0, held[0]} + {1'b0, held[1]} + {1'b0, held[2]};
    return count >= need;
  endfunction

  // STAGE 1 PARTIAL SQUARES
  // A sample is split as 64 h + l, with h signed and l unsigned, so that its
  // square is 4096 h^2 + 128 h l + l^2 and each product is six bits by six.
  logic               partial_valid;
  logic signed [5:0]  sample_high [6];
  logic signed [6:0]  sample_low [6];
  logic signed [11:0] high_product [6];
  logic signed [11:0] middle_product [6];
  logic signed [13:0] low_product [6];
  logic [10:0]        high_square [6];
  logic [11:0]        middle_square [6];
  logic [11:0]        low_square [6];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      sample_high[i] = pair_data[12*i+6 +: 6];
      sample_low[i] = {1'b0, pair_data[12*i +: 6]};
      high_product[i] = sample_high[i] * sample_high[i];
      middle_product[i] = sample_high[i] * sample_low[i];
      low_product[i] = sample_low[i] * sample_low[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      high_square[i] <= high_product[i][10:0];
      middle_square[i] <= middle_product[i];
      low_square[i] <= low_product[i][11:0];
    end
  end

  // STAGE 2 PAIR ENERGY
  // The sum is at most 2^23 and never negative, so 24 bits modulo 2^24 hold it.
  function automatic logic [23:0] square(input logic [10:0] high, input logic [11:0] middle,
                                         input logic [11:0] low);
    return {1'b0, high, 12'd0} + {{5{middle[11]}}, middle, 7'd0} + {12'd0, low};
  endfunction

  logic        pair_energy_valid;
  logic [23:0] pair_energy [3];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      pair_energy[p] <= square(high_square[2*p], middle_square[2*p], low_square[2*p])
                      + square(high_square[2*p+1], middle_square[2*p+1], low_square[2*p+1]);
    end
  end

  // STAGE 3 RUNNING TOTAL
  // total is the sum of every pair energy since reset, modulo 2^28. The energy
  // of the last N pairs is then total minus its value N pairs ago, which stays
  // exact when PT_PAIRS changes.
  logic        total_valid;
  logic [4:0]  filled;                  // pairs since reset, up to 16
  logic [27:0] total [3];
  logic [27:0] history [3][HISTORY];   // history[p][j] is total before the last j+1 pairs

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      pair_energy_valid <= 1'b0;
      total_valid <= 1'b0;
      filled <= '0;
      for (int p = 0; p < 3; p++) begin
        total[p] <= '0;
      end
    end else begin
      partial_valid <= pair_valid;
      pair_energy_valid <= partial_valid;
      total_valid <= pair_energy_valid;
      if (pair_energy_valid) begin
        if (filled != 5'(HISTORY)) begin
          filled <= filled + 5'd1;
        end
        for (int p = 0; p < 3; p++) begin
          total[p] <= total[p] + 28'(pair_energy[p]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_energy_valid) begin
      for (int p = 0; p < 3; p++) begin
        history[p][0] <= total[p];
        for (int j = 1; j < HISTORY; j++) begin
          history[p][j] <= history[p][j-1];
        end
      end
    end
  end

  // STAGE 4 WINDOW ENERGY
  // The history slot is decoded a cycle ahead from PT_PAIRS, so the wide
  // select is a registered one-hot in front of the subtraction.
  logic        energy_valid;
  logic [27:0] energy [3];
  logic [27:0] older [3];
  logic [4:0]  pairs_setting;
  logic [15:0] older_select;
  logic        older_present;

  always_ff @(posedge clk) begin
    pairs_setting <= cfg_pt_pairs;
    older_select <= 16'd1 << 4'(cfg_pt_pairs - 5'd1);
  end

  assign older_present = filled >= pairs_setting;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      older[p] = '0;
      for (int j = 0; j < HISTORY; j++) begin
        older[p] = older[p] | ({28{older_select[j]}} & history[p][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (older_present) begin
        energy[p] <= total[p] - older[p];
      end else begin
        energy[p] <= total[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= total_valid;
    end
  end

  // STAGE 5 THRESHOLD
  logic [31:0] threshold [3];
  logic [2:0]  exceed;

  assign threshold[0] = cfg_pt_thresh0;
  assign threshold[1] = cfg_pt_thresh1;
  assign threshold[2] = cfg_pt_thresh2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exceed <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        exceed[p] <= energy_valid & ({4'd0, energy[p]} > threshold[p]);
      end
    end
  end

  // STAGE 6 HOLD AND COINCIDENCE
  // A forced request lasts one axi_clk cycle, which is two core cycles, and takes the first.
  logic       force_seen;
  logic       forced;
  logic [3:0] hold_length;
  logic [3:0] hold_count [3];   // cycles still held after this one
  logic [2:0] held;
  logic [2:0] held_before;
  logic [1:0] need;
  logic       rising;

  assign hold_length = (cfg_pt_coinc_window == 4'd0) ? 4'd1 : cfg_pt_coinc_window;
  assign need = (cfg_pt_coinc_count == 2'd0) ? 2'd1 : cfg_pt_coinc_count;
  assign rising = enough(held, need) & ~enough(held_before, need);
  assign forced = force_request & ~force_seen;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      held[p] = exceed[p] | (hold_count[p] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_before <= '0;
      force_seen <= 1'b0;
      candidate <= 1'b0;
      candidate_pol <= '0;
      for (int p = 0; p < 3; p++) begin
        hold_count[p] <= '0;
      end
    end else begin
      held_before <= held;
      force_seen <= force_request;
      candidate <= rising | forced;
      candidate_pol <= rising ? held : 3'd0;
      for (int p = 0; p < 3; p++) begin
        if (exceed[p]) begin
          hold_count[p] <= hold_length - 4'd1;
        end else if (hold_count[p] != 4'd0) begin
          hold_count[p] <= hold_count[p] - 4'd1;
        end
      end
    end
  end

  // STAGES 7 AND 8 TRANSPORT
  // Two plain stages carry the flag across the block to the east edge.
  logic       flag_middle;
  logic [2:0] pol_middle;
  logic       flag_east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_middle <= 1'b0;
      pol_middle <= '0;
      flag_east <= 1'b0;
      trig_pol <= '0;
    end else begin
      flag_middle <= candidate;
      pol_middle <= candidate_pol;
      flag_east <= flag_middle;
      trig_pol <= pol_middle;
    end
  end

  assign trig_flag = flag_east & port_rst_n;

  // CANDIDATE TAG
  // The tag of each pair travels with it, so the candidate carries its own word.
  logic [TAG_WIDTH-1:0] tag_pipe [TAG_DEPTH];

  always_ff @(posedge clk) begin
    tag_pipe[0] <= pair_tag;
    for (int i = 1; i < TAG_DEPTH; i++) begin
      tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  assign candidate_tag = tag_pipe[TAG_DEPTH-1];

endmodule
