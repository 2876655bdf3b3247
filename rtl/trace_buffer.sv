// Three trace rings of 768 words held in nine single-port macros.
module trace_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // pairs from the input register
  input  logic         pair_valid,
  input  logic [71:0]  pair_data,
  input  logic [15:0]  pair_count,
  output logic [1:0]   word_bank,          // word that the pair in the input register belongs to
  output logic [7:0]   word_address,
  output logic [7:0]   word_contiguous,

  // frozen window
  input  logic         window_frozen,
  input  logic [1:0]   window_first_bank,
  input  logic [7:0]   window_first_address,
  input  logic [1:0]   window_after_bank,
  input  logic [7:0]   window_after_address,

  // window reads, two words at a time
  input  logic         read_start,
  input  logic         read_request,
  output logic         read_accept,
  output logic         read_valid,
  output logic [127:0] read_data,

  // MBIST collars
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

  localparam logic [7:0] CONTIGUOUS_CAP = 8'd128;
  localparam logic [7:0] PAIRS_PER_RING = 8'd192;

  function automatic logic [1:0] next_bank(input logic [1:0] bank);
    return (bank == 2'd2) ? 2'd0 : bank + 2'd1;
  endfunction

  function automatic logic [2:0] one_hot(input logic [1:0] bank);
    return 3'b001 << bank;
  endfunction

  function automatic logic [63:0] pick(input logic [2:0] select, input logic [63:0] word0,
                                       input logic [63:0] word1, input logic [63:0] word2);
    return ({64{select[0]}} & word0) | ({64{select[1]}} & word1) | ({64{select[2]}} & word2);
  endfunction

  // WRITE POSITION
  // Words advance in ring order and jump over the frozen window. The
  // contiguous count goes with each word to the candidate decision. While
  // the collars give the macros to MBIST, the words are not written, so the
  // count starts again: a word completed while bist_sel is 1, or whose write
  // cycle meets it, breaks the run of words.
  logic       word_complete;
  logic [1:0] step_bank;
  logic [7:0] step_address;
  logic       jump;

  assign word_complete = pair_valid & pair_count[0];
  assign step_bank = next_bank(word_bank);
  assign step_address = (word_bank == 2'd2) ? word_address + 8'd1 : word_address;
  assign jump = window_frozen & (step_bank == window_first_bank) & (step_address == window_first_address);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_bank <= '0;
      word_address <= '0;
      word_contiguous <= '0;
    end else if (word_complete) begin
      if (jump) begin
        word_bank <= window_after_bank;
        word_address <= window_after_address;
      end else begin
        word_bank <= step_bank;
        word_address <= step_address;
      end
      if (jump || bist_sel) begin
        word_contiguous <= '0;
      end else if (word_contiguous != CONTIGUOUS_CAP) begin
        word_contiguous <= word_contiguous + 8'd1;
      end
    end else if (bist_sel) begin
      word_contiguous <= '0;
    end
  end

  // WORD ASSEMBLY
  // The earlier pair waits in the low half; the later pair and the time tag
  // are loaded on every edge and are complete in the write cycle.
  logic [63:0] write_data [3];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (pair_valid & ~pair_count[0]) begin
        write_data[p][23:0] <= pair_data[24*p +: 24];
      end
      write_data[p][47:24] <= pair_data[24*p +: 24];
      write_data[p][63:48] <= {pair_count[15:1], 1'b0};
    end
  end

  // READ CURSOR
  // Pair m of polarization p holds window words 2m and 2m+1, which lie in
  // two neighbouring banks. A read waits while the writer uses either bank.
  logic       read_active;
  logic [7:0] read_count;              // pairs accepted since the start
  logic [1:0] cursor_bank;
  logic [7:0] cursor_address;
  logic [1:0] cursor_high_bank;
  logic [7:0] cursor_high_address;
  logic [1:0] read_pol;
  logic       conflict;
  logic [2:0] write_hit;
  logic [2:0] read_hit;

  assign read_pol = read_count[7:6];
  assign cursor_high_bank = next_bank(cursor_bank);
  assign cursor_high_address = (cursor_bank == 2'd2) ? cursor_address + 8'd1 : cursor_address;
  assign conflict = word_complete & ((word_bank == cursor_bank) | (word_bank == cursor_high_bank));
  assign read_accept = read_request & read_active & ~conflict;
  assign write_hit = word_complete ? one_hot(word_bank) : 3'd0;
  assign read_hit = read_accept ? (one_hot(cursor_bank) | one_hot(cursor_high_bank)) : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_count <= '0;
      cursor_bank <= '0;
      cursor_address <= '0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_count <= '0;
      cursor_bank <= window_first_bank;
      cursor_address <= window_first_address;
    end else if (read_accept) begin
      read_count <= read_count + 8'd1;
      if (read_count == PAIRS_PER_RING - 8'd1) begin
        read_active <= 1'b0;
      end
      if (read_count[5:0] == 6'd63) begin
        cursor_bank <= window_first_bank;
        cursor_address <= window_first_address;
      end else begin
        cursor_bank <= next_bank(cursor_high_bank);
        cursor_address <= (cursor_high_bank == 2'd2) ? cursor_high_address + 8'd1 : cursor_high_address;
      end
    end
  end

  // READ RETURN
  // issue: macro inputs registered; access: macro read; capture: ring registers
  logic        issue_valid;
  logic        access_valid;
  logic        capture_valid;
  logic [2:0]  issue_low;
  logic [2:0]  issue_high;
  logic [2:0]  access_low;
  logic [2:0]  access_high;
  logic [1:0]  issue_pol;
  logic [1:0]  access_pol;
  logic [1:0]  capture_pol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      issue_valid <= read_accept;
      access_valid <= issue_valid;
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_low <= one_hot(cursor_bank);
    issue_high <= one_hot(cursor_high_bank);
    issue_pol <= read_pol;
    access_low <= issue_low;
    access_high <= issue_high;
    access_pol <= issue_pol;
    capture_pol <= access_pol;
  end

  // MACROS
  logic [63:0] macro_rdata [3][3];
  logic [63:0] ring_low [3];
  logic [63:0] ring_high [3];

  for (genvar p = 0; p < 3; p++) begin : g_pol
    for (genvar b = 0; b < 3; b++) begin : g_bank
      logic       macro_ce;
      logic       macro_we;
      logic [7:0] macro_address;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          macro_ce <= 1'b0;
          macro_we <= 1'b0;
        end else begin
          macro_ce <= write_hit[b] | (read_hit[b] & (read_pol == 2'(p)));
          macro_we <= write_hit[b];
        end
      end

      always_ff @(posedge clk) begin
        if (write_hit[b]) begin
          macro_address <= word_address;
        end else if (cursor_bank == 2'(b)) begin
          macro_address <= cursor_address;
        end else begin
          macro_address <= cursor_high_address;
        end
      end

      sram_256x64 #(
        .MACRO_ID(3 * p + b)
      ) u_sram (
        .clk          (clk),
        .rst_n        (rst_n),
        .ce           (macro_ce),
        .we           (macro_we),
        .addr         (macro_address),
        .wdata        (write_data[p]),
        .rdata        (macro_rdata[p][b]),
        .bist_sel     (bist_sel),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_cmp     (bist_cmp),
        .bist_expect  (bist_expect),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail[3 * p + b]),
        .scan_en      (scan_en)
      );
    end

    // Ring registers sit beside the macros, behind only the bank select.
    always_ff @(posedge clk) begin
      ring_low[p] <= pick(access_low, macro_rdata[p][0], macro_rdata[p][1], macro_rdata[p][2]);
      ring_high[p] <= pick(access_high, macro_rdata[p][0], macro_rdata[p][1], macro_rdata[p][2]);
    end
  end

  // READ OUTPUT
  logic [2:0] capture_select;

  assign capture_select = one_hot(capture_pol);
  assign read_valid = capture_valid;
  assign read_data = {pick(capture_select, ring_high[0], ring_high[1], ring_high[2]),
                      pick(capture_select, ring_low[0], ring_low[1], ring_low[2])};

endmodule
