// Activation ping-pong memory with tap rotator and write-back buffer.
module act_memory #(
  parameter int COLUMNS       = 12,
  parameter int CONTROL_WIDTH = 5
) (
  input  logic                     clk,
  input  logic                     active,        // the classifier is running or draining
  input  logic                     rst_n,

  // window load into side 0
  input  logic                     ld_we,
  input  logic [8:0]               ld_addr,
  input  logic [63:0]              ld_wdata,
  input  logic                     running,       // classification under way
  input  logic                     read_side,

  // tap read
  input  logic                     rd_valid,
  input  logic [8:0]               rd_word,       // lower of the two words
  input  logic [2:0]               rd_offset,
  input  logic [7:0]               rd_mask,
  input  logic                     rd_start,      // first slot of a pass
  input  logic [1:0]               rd_tag,
  input  logic [CONTROL_WIDTH-1:0] rd_control,
  output logic [7:0][7:0]          taps,
  output logic                     tap_valid,
  output logic [1:0]               tap_tag,
  output logic [CONTROL_WIDTH-1:0] tap_control,
  output logic                     swap,          // one cycle ahead of the first taps of a pass

  // write-back
  input  logic [COLUMNS-1:0][7:0]  wb_bytes,
  input  logic                     wb_shift_left,
  input  logic                     wb_shift_right,
  input  logic                     wb_commit,
  input  logic [8:0]               wb_base,       // word of the first column
  input  logic [6:0]               wb_stride,     // words per channel
  input  logic [COLUMNS-1:0]       wb_columns,
  output logic                     wb_idle,

  // MBIST
  input  logic                     bist_sel,
  input  logic                     bist_ce,
  input  logic                     bist_we,
  input  logic [7:0]               bist_addr,
  input  logic [1:0]               bist_pattern,
  input  logic                     bist_cmp,
  input  logic [1:0]               bist_expect,
  input  logic                     bist_clear,
  output logic [3:0]               bist_fail,

  input  logic                     scan_en
);

  localparam int HALF = COLUMNS / 2;

  logic [1:0][1:0]       macro_ce;        // [side][bank]
  logic [1:0][1:0]       macro_we;
  logic [1:0][1:0][7:0]  macro_addr;
  logic [1:0][1:0][63:0] macro_rdata;
  logic [1:0][63:0]      bank_wdata;      // shared by both sides
  logic [1:0][7:0]       read_addr;
  logic [1:0]            load_we;
  logic [1:0]            write_we;
  logic [1:0][7:0]       write_addr;
  logic [1:0][63:0]      write_data;

  // MACRO INPUTS
  // Word w sits in bank w[0] at address w/2, so the two words of a read
  // always take one word from each bank.
  assign read_addr[0] = rd_word[8:1] + {7'd0, rd_word[0]};
  assign read_addr[1] = rd_word[8:1];

  for (genvar b = 0; b < 2; b++) begin : g_load
    assign load_we[b] = ld_we && !running && (ld_addr[0] == b[0]);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 2; b++) begin
        if (!rst_n) begin
          macro_ce[s][b] <= 1'b0;
          macro_we[s][b] <= 1'b0;
        end else begin
          macro_ce[s][b] <= (rd_valid && read_side == s[0])
                          || (write_we[b] && read_side != s[0])
                          || (load_we[b] && s == 0);
          macro_we[s][b] <= (write_we[b] && read_side != s[0])
                          || (load_we[b] && s == 0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 2; b++) begin
        if (running && read_side == s[0]) begin
          macro_addr[s][b] <= read_addr[b];
        end else if (running) begin
          macro_addr[s][b] <= write_addr[b];
        end else begin
          macro_addr[s][b] <= ld_addr[8:1];
        end
      end
    end
    for (int b = 0; b < 2; b++) begin
      bank_wdata[b] <= running ? write_data[b] : ld_wdata;
    end
  end

  // MACROS
  for (genvar s = 0; s < 2; s++) begin : g_side
    for (genvar b = 0; b < 2; b++) begin : g_bank
      sram_256x64 #(.MACRO_ID(15 + 2 * s + b)) u_sram (
        .clk         (clk),
        .rst_n       (rst_n),
        .ce          (macro_ce[s][b]),
        .we          (macro_we[s][b]),
        .addr        (macro_addr[s][b]),
        .wdata       (bank_wdata[b]),
        .rdata       (macro_rdata[s][b]),
        .bist_sel    (bist_sel),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_pattern(bist_pattern),
        .bist_cmp    (bist_cmp),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[2 * s + b]),
        .scan_en     (scan_en)
      );
    end
  end

  // READ PIPELINE
  // Stage a drives the macro inputs, stage b is the access, stage c is the
  // channel register behind the bank mux, and the rotator feeds the taps.
  // The pipeline stops with the array.
  logic                     tap_clk;

  clock_gate u_tap_gate (
    .clk    (clk),
    .en     (active),
    .test_en(scan_en),
    .gclk   (tap_clk)
  );

  logic                     valid_a;
  logic                     valid_b;
  logic                     valid_c;
  logic                     start_a;
  logic                     start_b;
  logic [2:0]               offset_a;
  logic [2:0]               offset_b;
  logic [2:0]               offset_c;
  logic [7:0]               mask_a;
  logic [7:0]               mask_b;
  logic [7:0]               mask_c;
  logic                     odd_a;
  logic                     odd_b;
  logic                     odd_c;
  logic [1:0]               tag_a;
  logic [1:0]               tag_b;
  logic [1:0]               tag_c;
  logic [CONTROL_WIDTH-1:0] control_a;
  logic [CONTROL_WIDTH-1:0] control_b;
  logic [CONTROL_WIDTH-1:0] control_c;
  logic [1:0][63:0]         bank_data;
  logic [15:0][7:0]         window;

  always_ff @(posedge tap_clk) begin
    if (!rst_n) begin
      valid_a   <= 1'b0;
      valid_b   <= 1'b0;
      valid_c   <= 1'b0;
      start_a   <= 1'b0;
      start_b   <= 1'b0;
      swap      <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      valid_a   <= rd_valid;
      valid_b   <= valid_a;
      valid_c   <= valid_b;
      start_a   <= rd_valid && rd_start;
      start_b   <= start_a;
      swap      <= start_b;
      tap_valid <= valid_c;
    end
  end

  always_ff @(posedge tap_clk) begin
    offset_a  <= rd_offset;
    offset_b  <= offset_a;
    offset_c  <= offset_b;
    mask_a    <= rd_mask;
    mask_b    <= mask_a;
    mask_c    <= mask_b;
    odd_a     <= rd_word[0];
    odd_b     <= odd_a;
    odd_c     <= odd_b;
    tag_a     <= rd_tag;
    tag_b     <= tag_a;
    tag_c     <= tag_b;
    control_a <= rd_control;
    control_b <= control_a;
    control_c <= control_b;
  end

  // BANK MUX
  always_ff @(posedge tap_clk) begin
    bank_data[0] <= read_side ? macro_rdata[1][0] : macro_rdata[0][0];
    bank_data[1] <= read_side ? macro_rdata[1][1] : macro_rdata[0][1];
  end

  // ROTATOR
  assign window = odd_c ? {bank_data[0], bank_data[1]} : {bank_data[1], bank_data[0]};

  always_ff @(posedge tap_clk) begin
    for (int k = 0; k < 8; k++) begin
      taps[k] <= mask_c[k] ? window[4'(offset_c) + 4'(k)] : 8'd0;
    end
    tap_tag     <= tag_c;
    tap_control <= valid_c ? control_c : '0;
  end

  // WRITE-BACK COLLECT
  logic [COLUMNS-1:0][63:0] collect;

  logic                  collect_clk_left;
  logic                  collect_clk_right;
  logic [HALF-1:0][63:0] collect_left;
  logic [HALF-1:0][63:0] collect_right;

  clock_gate u_collect_gate_left (
    .clk    (clk),
    .en     (wb_shift_left),
    .test_en(scan_en),
    .gclk   (collect_clk_left)
  );

  clock_gate u_collect_gate_right (
    .clk    (clk),
    .en     (wb_shift_right),
    .test_en(scan_en),
    .gclk   (collect_clk_right)
  );

  always_ff @(posedge collect_clk_left) begin
    for (int c = 0; c < HALF; c++) begin
      collect_left[c] <= {wb_bytes[c], collect_left[c][63:8]};
    end
  end

  always_ff @(posedge collect_clk_right) begin
    for (int c = 0; c < HALF; c++) begin
      collect_right[c] <= {wb_bytes[HALF + c], collect_right[c][63:8]};
    end
  end

  assign collect = {collect_right, collect_left};

  // WRITE-BACK SCHEDULE
  // With an odd channel stride two neighbouring columns fall in opposite
  // banks and are written together, otherwise one column goes per cycle.
  logic [COLUMNS-1:0][63:0] hold;
  logic [COLUMNS-1:0]       hold_columns;
  logic [3:0]               write_count;
  logic [8:0]               write_word;
  logic [8:0]               second_word;
  logic [6:0]               write_stride;
  logic                     pairs;
  logic                     writing;

  logic                     hold_clk;

  assign pairs       = write_stride[0];
  assign writing     = write_count != 4'd0;
  assign second_word = write_word + {2'd0, write_stride};

  clock_gate u_hold_gate (
    .clk    (clk),
    .en     (wb_commit || writing),
    .test_en(scan_en),
    .gclk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (wb_commit) begin
      hold <= collect;
    end else begin
      hold <= hold >> (pairs ? 128 : 64);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 4'd0;
    end else if (wb_commit) begin
      write_count <= 4'(COLUMNS);
    end else if (writing) begin
      write_count <= write_count - (pairs ? 4'd2 : 4'd1);
    end
  end

  always_ff @(posedge hold_clk) begin
    if (wb_commit) begin
      hold_columns <= wb_columns;
      write_word   <= wb_base;
      write_stride <= wb_stride;
    end else begin
      hold_columns <= hold_columns >> (pairs ? 2 : 1);
      write_word   <= pairs ? second_word + {2'd0, write_stride} : second_word;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write_word[0] == b[0]) begin
        write_we[b]   = writing && hold_columns[0];
        write_addr[b] = write_word[8:1];
        write_data[b] = hold[0];
      end else begin
        write_we[b]   = writing && pairs && hold_columns[1];
        write_addr[b] = second_word[8:1];
        write_data[b] = hold[1];
      end
    end
  end

  assign wb_idle = !writing;

  commit_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(wb_commit && writing));

endmodule
