// March C- controller driving every macro collar in parallel.
module mbist_controller (
  input  logic       clk,
  input  logic       rst_n,

  // FROM THE TAP (tck)
  input  logic       select_request,
  input  logic       start_request,

  // BROADCAST TO THE COLLARS
  output logic       bist_sel,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic [1:0] bist_pattern,
  output logic       bist_cmp,
  output logic [1:0] bist_expect,
  output logic       bist_clear,

  output logic       done
);

  // Cycles from the last read to done, beyond the collar's two-cycle compare
  localparam int DRAIN_CYCLES = 40;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } run_state_t;

  // CROSSINGS FROM TCK
  logic start_synchronized;
  logic start_seen;
  logic start_event;

  sync_2ff u_select_sync (
    .clk(clk),
    .d  (select_request),
    .q  (bist_sel)
  );

  sync_2ff u_start_sync (
    .clk(clk),
    .d  (start_request),
    .q  (start_synchronized)
  );

  // A run starts on the rising edge of the request. The request is followed even in
  // reset, so a reset never makes a start.
  always_ff @(posedge clk) begin
    start_seen <= start_synchronized;
  end

  assign start_event = rst_n && start_synchronized && !start_seen;

  // SEQUENCE
  run_state_t state;
  logic       pending;
  logic       background;     // 0 solid, 1 checkerboard
  logic [2:0] element;
  logic [7:0] index;
  logic       second_operation;
  logic [5:0] drain_count;

  logic       operation_read;
  logic       operation_value;
  logic       descending;
  logic       element_last_operation;
  logic       march_last;

  // March C-: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
  always_comb begin
    descending = element == 3'd3 || element == 3'd4;
    unique case (element)
      3'd0: begin
        operation_read = 1'b0;
        operation_value = 1'b0;
        element_last_operation = 1'b1;
      end
      LAST_ELEMENT: begin
        operation_read = 1'b1;
        operation_value = 1'b0;
        element_last_operation = 1'b1;
      end
      default: begin
        operation_read = !second_operation;
        operation_value = (element == 3'd2 || element == 3'd4) ^ second_operation;
        element_last_operation = second_operation;
      end
    endcase
  end

  assign march_last = background && element == LAST_ELEMENT && index == 8'hFF && element_last_operation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 1'b0;
      done <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_clear <= 1'b0;
      bist_cmp <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_cmp <= bist_ce && !bist_we;

      if (start_event) begin
        pending <= 1'b1;
      end

      unique case (state)
        IDLE: begin
          if (pending && bist_sel) begin
            state <= CLEAR;
            pending <= 1'b0;
            done <= 1'b0;
            bist_clear <= 1'b1;
          end
        end
        CLEAR: begin
          state <= MARCH;
        end
        MARCH: begin
          bist_ce <= 1'b1;
          bist_we <= !operation_read;
          if (march_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_count == 6'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase

      // A dropped select abandons the run without done
      if (!bist_sel && state != IDLE) begin
        state <= IDLE;
        bist_ce <= 1'b0;
        bist_we <= 1'b0;
      end
    end
  end

  // ADDRESS AND DATA
  always_ff @(posedge clk) begin
    bist_addr <= descending ? ~index : index;
    bist_pattern <= {background, operation_value};
    bist_expect <= bist_pattern;

    if (state == CLEAR) begin
      background <= 1'b0;
      element <= '0;
      index <= '0;
      second_operation <= 1'b0;
    end else if (state == MARCH) begin
      if (!element_last_operation) begin
        second_operation <= 1'b1;
      end else begin
        second_operation <= 1'b0;
        index <= index + 8'd1;
        if (index == 8'hFF) begin
          if (element == LAST_ELEMENT) begin
            element <= '0;
            background <= 1'b1;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end

    if (state == DRAIN) begin
      drain_count <= drain_count + 6'd1;
    end else begin
      drain_count <= '0;
    end
  end

endmodule
