// Layer, chunk and pass sequencing of the classifier.
module layer_sequencer #(
  parameter int COLUMNS = 12
) (
  input  logic               clk,
  input  logic               rst_n,

  // run control
  input  logic               start,
  output logic               busy,          // state not idle
  output logic               done,
  output logic               error,
  output logic [23:0]        score,
  input  logic [2:0]         cfg_num_layers,
  input  logic [4:0][61:0]   cfg_desc,

  // weight reads
  input  logic               weight_host_busy,
  output logic               weight_valid,
  output logic [7:0]         weight_word,
  output logic               weight_half,
  output logic [1:0]         weight_tag,

  // activation reads
  output logic               read_side,
  output logic               read_valid,
  output logic [8:0]         read_word,
  output logic [2:0]         read_offset,
  output logic [7:0]         read_mask,
  output logic               read_start,
  output logic [1:0]         read_tag,
  output logic               read_clear,
  output logic               read_final,
  output logic               read_live,
  output logic               read_tail,
  output logic               read_score,

  // requantization
  output logic [7:0]         mult,
  output logic [4:0]         shift,
  output logic               relu,

  // write-back
  input  logic               chunk_commit,
  input  logic               write_idle,
  output logic               write_enable,
  output logic [8:0]         write_base,
  output logic [6:0]         write_stride,
  output logic [COLUMNS-1:0] write_columns,

  // score
  input  logic               score_valid,
  input  logic [23:0]        score_value
);

  typedef struct packed {
    logic [6:0] cin;
    logic [6:0] cout;
    logic [2:0] stride;
    logic [2:0] pad;
    logic [9:0] lin;
    logic [9:0] lout;
    logic [7:0] wbase;
    logic [7:0] mult;
    logic [4:0] shift;
    logic       relu;
  } descriptor_t;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    LOAD,
    SETUP,
    RUN,
    DRAIN,
    FINISH
  } state_t;

  // ceil(count / 12), the weight words of one input channel
  function automatic logic [3:0] twelves(input logic [6:0] count);
    twelves = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (count > 7'(12 * i)) begin
        twelves = 4'(i + 1);
      end
    end
  endfunction

  state_t           state;
  logic [7:0][61:0] descriptors;   // three empty entries past the last layer
  logic [2:0]       layer;
  logic             last_layer;
  logic             fault;
  descriptor_t      desc;

  assign descriptors = {186'd0, cfg_desc};
  assign read_side   = layer[0];
  assign mult        = desc.mult;
  assign shift       = desc.shift;
  assign relu        = desc.relu;

  // DESCRIPTOR CHECK
  // Each layer's descriptor passes through desc once before the run, and
  // its word counts are registered before they are compared.
  logic [2:0]  check_count;
  logic        check_armed;
  logic        check_counted;
  logic [7:0]  check_win;
  logic [7:0]  check_wout;
  logic        shape_bad;
  logic [14:0] input_words;
  logic [14:0] output_words;
  logic [11:0] weight_end;

  assign check_win  = 8'(({1'b0, desc.lin} + 11'd7) >> 3);
  assign check_wout = 8'(({1'b0, desc.lout} + 11'd7) >> 3);

  always_ff @(posedge clk) begin
    check_counted <= state == CHECK && check_armed;
    shape_bad     <= desc.cin < 7'd2
                  || desc.cin > 7'd64
                  || desc.cout == 7'd0
                  || desc.stride == 3'd0
                  || desc.stride > 3'd4
                  || desc.lin == 10'd0
                  || desc.lin > 10'd512
                  || desc.lout == 10'd0
                  || desc.lout > 10'd512;
    input_words   <= desc.cin * check_win;
    output_words  <= desc.cout * check_wout;
    weight_end    <= {4'd0, desc.wbase} + twelves(desc.cout) * desc.cin;
  end

  // LAYER CONSTANTS
  logic [6:0]  win;              // words per input channel
  logic [6:0]  wout;             // words per output channel
  logic [6:0]  last_chunk;
  logic [5:0]  chunk_step;
  logic [9:0]  group_step;

  // PASS GENERATOR
  logic               gen_done;
  logic [6:0]         gen_ci;
  logic [8:0]         gen_in_base;
  logic [6:0]         gen_chunk;
  logic signed [12:0] gen_chunk_pos;
  logic [9:0]         gen_live;
  logic [7:0]         gen_word;
  logic [7:0]         gen_group_word;
  logic               gen_half;
  logic [6:0]         gen_channels;
  logic [1:0]         gen_tag;
  logic               gen_last_ci;
  logic               gen_last_chunk;
  logic               gen_last_group;

  assign gen_last_ci    = gen_ci == desc.cin - 7'd1;
  assign gen_last_chunk = gen_chunk == last_chunk;
  assign gen_last_group = last_layer || gen_channels <= 7'(COLUMNS);

  // Issued pass: its tile is read now, its activations one pass later.
  logic               iss_valid;
  logic [8:0]         iss_in_base;
  logic signed [12:0] iss_chunk_pos;
  logic               iss_clear;
  logic               iss_final;
  logic               iss_score;
  logic [9:0]         iss_live;

  logic               cur_valid;
  logic [8:0]         cur_in_base;
  logic               cur_clear;
  logic               cur_final;
  logic               cur_score;
  logic [9:0]         cur_live;
  logic [1:0]         cur_tag;

  logic [2:0]         slot;
  logic signed [12:0] pos;
  logic               boundary;

  assign boundary = state == RUN && slot == 3'd7;

  // WRITE SIDE
  logic [6:0] write_chunk;
  logic [9:0] write_group_base;
  logic [6:0] write_channels;
  logic       write_done;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      busy         <= 1'b0;
      done         <= 1'b0;
      error        <= 1'b0;
      iss_valid    <= 1'b0;
      cur_valid    <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      done         <= state == FINISH;
      // The tile is read in slot 2 of its issue pass, which puts every
      // shadow load three to four cycles away from the swaps around it.
      weight_valid <= state == RUN && slot == 3'd2 && iss_valid;
      case (state)
        IDLE: begin
          if (start) begin
            state       <= CHECK;
            busy        <= 1'b1;
            check_count <= 3'd0;
            check_armed <= 1'b0;
            fault       <= cfg_num_layers == 3'd0 || cfg_num_layers > 3'd5;
            layer       <= 3'd0;
          end
        end
        CHECK: begin
          if (check_count != 3'd7) begin
            check_count <= check_count + 3'd1;
          end
          check_armed <= check_count < 3'd5 && check_count < cfg_num_layers;
          if (check_count < 3'd5) begin
            desc <= descriptors[check_count];
          end
          if (check_counted && (shape_bad || input_words > 15'd512 || output_words > 15'd512 || weight_end > 12'd256)) begin
            fault <= 1'b1;
          end
          if (check_count == 3'd7 && !weight_host_busy) begin
            state <= fault ? FINISH : LOAD;
          end
        end
        LOAD: begin
          desc  <= descriptors[layer];
          state <= SETUP;
        end
        SETUP: begin
          state <= RUN;
        end
        RUN: begin
          if (boundary && !iss_valid && gen_done) begin
            state <= DRAIN;
          end
          if (boundary) begin
            cur_valid <= iss_valid;
            iss_valid <= !gen_done;
          end
        end
        DRAIN: begin
          if (last_layer ? score_valid : write_done && write_idle) begin
            state <= last_layer ? FINISH : LOAD;
            layer <= layer + 3'd1;
          end
        end
        FINISH: begin
          error <= fault;
          busy  <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SCORE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score <= 24'd0;
    end else if (state == DRAIN && score_valid) begin
      score <= score_value;
    end
  end

  // LAYER SETUP
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      last_layer <= layer == cfg_num_layers - 3'd1;
      win        <= 7'(({1'b0, desc.lin} + 11'd7) >> 3);
      wout       <= 7'(({1'b0, desc.lout} + 11'd7) >> 3);
      last_chunk <= layer == cfg_num_layers - 3'd1 ? 7'd0 : 7'((({1'b0, desc.lout} + 11'd7) >> 3) - 11'd1);
      chunk_step <= {desc.stride, 3'd0};
      group_step <= 10'(COLUMNS) * 10'(({1'b0, desc.lout} + 11'd7) >> 3);
    end
  end

  // PASS LOOP
  // Passes run group by group, chunk by chunk, one input channel each.
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      gen_done       <= 1'b0;
      gen_ci         <= 7'd0;
      gen_in_base    <= 9'd0;
      gen_chunk      <= 7'd0;
      gen_chunk_pos  <= -13'(desc.pad);
      gen_live       <= desc.lout;
      gen_word       <= desc.wbase;
      gen_group_word <= desc.wbase;
      gen_half       <= 1'b0;
      gen_channels   <= desc.cout;
      gen_tag        <= 2'd0;
      slot           <= 3'd7;
    end else if (state == RUN) begin
      slot <= slot + 3'd1;
      if (boundary && !gen_done) begin
        gen_tag <= gen_tag + 2'd1;
        if (!gen_last_ci) begin
          gen_ci      <= gen_ci + 7'd1;
          gen_in_base <= gen_in_base + {2'd0, win};
          gen_word    <= gen_word + 8'd1;
        end else begin
          gen_ci      <= 7'd0;
          gen_in_base <= 9'd0;
          if (!gen_last_chunk) begin
            gen_chunk     <= gen_chunk + 7'd1;
            gen_chunk_pos <= gen_chunk_pos + 13'(chunk_step);
            gen_live      <= gen_live - 10'd8;
            gen_word      <= gen_group_word;
          end else begin
            gen_chunk     <= 7'd0;
            gen_chunk_pos <= -13'(desc.pad);
            gen_live      <= desc.lout;
            gen_channels  <= gen_channels - 7'(COLUMNS);
            if (gen_last_group) begin
              gen_done <= 1'b1;
            end
            if (COLUMNS == 12 || gen_half) begin
              gen_group_word <= gen_group_word + {1'b0, desc.cin};
              gen_word       <= gen_group_word + {1'b0, desc.cin};
              gen_half       <= 1'b0;
            end else begin
              gen_word <= gen_group_word;
              gen_half <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ISSUE AND CURRENT PASS
  always_ff @(posedge clk) begin
    if (boundary) begin
      iss_in_base   <= gen_in_base;
      iss_chunk_pos <= gen_chunk_pos;
      iss_clear     <= gen_ci == 7'd0;
      iss_final     <= gen_last_ci;
      iss_score     <= last_layer && gen_last_ci;
      iss_live      <= gen_live;
      weight_word   <= gen_word;
      weight_half   <= gen_half;
      weight_tag    <= gen_tag;
      cur_in_base   <= iss_in_base;
      cur_clear     <= iss_clear;
      cur_final     <= iss_final;
      cur_score     <= iss_score;
      cur_live      <= iss_live;
      cur_tag       <= weight_tag;
      pos           <= iss_chunk_pos;
    end else begin
      pos <= pos + 13'(desc.stride);
    end
  end

  // SLOT REQUEST
  // A tap outside 0 to Lin-1 reads as zero, also where the word holds the
  // neighbouring channel.
  logic [8:0]       pos_word;
  logic [7:0][12:0] tap_position;
  logic [7:0]       mask;

  assign pos_word = 9'(pos >>> 3);

  for (genvar k = 0; k < 8; k++) begin : g_tap
    assign tap_position[k] = pos + 13'(k);
    assign mask[k]         = !tap_position[k][12] && tap_position[k][11:0] < {2'd0, desc.lin};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_final <= 1'b0;
    end else begin
      read_valid <= cur_valid;
      read_final <= cur_valid && cur_final;
    end
  end

  always_ff @(posedge clk) begin
    read_word   <= cur_in_base + pos_word;
    read_offset <= pos[2:0];
    read_mask   <= mask;
    read_start  <= slot == 3'd0;
    read_tag    <= cur_tag;
    read_clear  <= cur_clear;
    read_live   <= cur_live > 10'(slot);
    read_tail   <= slot == 3'd7;
    read_score  <= cur_score && slot == 3'd0;
  end

  // WRITE-BACK WORDS
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      write_enable     <= layer != cfg_num_layers - 3'd1;
      write_chunk      <= 7'd0;
      write_base       <= 9'd0;
      write_group_base <= 10'd0;
      write_channels   <= desc.cout;
      write_done       <= 1'b0;
    end else if (chunk_commit) begin
      if (write_chunk == wout - 7'd1) begin
        write_chunk      <= 7'd0;
        write_group_base <= write_group_base + group_step;
        write_base       <= 9'(write_group_base + group_step);
        write_channels   <= write_channels - 7'(COLUMNS);
        if (write_channels <= 7'(COLUMNS)) begin
          write_done <= 1'b1;
        end
      end else begin
        write_chunk <= write_chunk + 7'd1;
        write_base  <= write_base + 9'd1;
      end
    end
  end

  assign write_stride = wout;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      write_columns[c] = 7'(c) < write_channels;
    end
  end

endmodule
