// IEEE 1149.1 test access port with the MBIST control and status registers.
module jtag_tap
  import kiewa_pkg::*;
(
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  // MBIST
  output logic                   mbist_select,        // level on tck
  output logic                   mbist_start_request, // rises once for each run requested
  input  logic                   mbist_done,          // core_clk level
  input  logic [MACRO_COUNT-1:0] mbist_fail           // core_clk, held once done
);

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;
  localparam int STATUS_BITS = MACRO_COUNT + 2;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // STATE MACHINE
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  // The state, instruction and MBIST control use non-scan asynchronous-reset flops
  // because tck is normally stopped in the field.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] instruction_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= INSTRUCTION_IDCODE;
      instruction <= INSTRUCTION_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        instruction <= INSTRUCTION_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // DATA REGISTERS
  logic                   done_synchronized;
  logic [STATUS_BITS-1:0] status;
  logic [31:0]            data_shift;
  logic [31:0]            data_capture;
  logic                   mbist_run;

  sync_2ff u_done_sync (
    .clk(tck),
    .d  (mbist_done),
    .q  (done_synchronized)
  );

  // Fail bits are held data, valid once done is seen
  assign status = {mbist_fail, |mbist_fail, done_synchronized};

  always_comb begin
    unique case (instruction)
      INSTRUCTION_IDCODE: data_capture = IDCODE;
      INSTRUCTION_MBIST_CTRL: data_capture = {30'd0, mbist_select, mbist_run};
      INSTRUCTION_MBIST_STATUS: data_capture = 32'(status);
      default: data_capture = '0;
    endcase
  end

  // One register shifts for every instruction, with tdi entering at its length
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shift >> 1;
      unique case (instruction)
        INSTRUCTION_IDCODE: data_shift[31] <= tdi;
        INSTRUCTION_MBIST_CTRL: data_shift[1] <= tdi;
        INSTRUCTION_MBIST_STATUS: data_shift[STATUS_BITS-1] <= tdi;
        default: data_shift[0] <= tdi;
      endcase
    end
  end

  // MBIST CONTROL
  // The start request rises with an update that starts a run and falls with run, so the
  // controller starts on its rising edge alone, and a reset of the TAP, which only clears
  // it, never starts a run.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
      mbist_select <= 1'b0;
      mbist_start_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_run <= 1'b0;
      mbist_select <= 1'b0;
      mbist_start_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == INSTRUCTION_MBIST_CTRL) begin
      mbist_run <= data_shift[0];
      mbist_select <= data_shift[1];
      if (!data_shift[0]) begin
        mbist_start_request <= 1'b0;
      end else if (!mbist_run && data_shift[1]) begin
        mbist_start_request <= 1'b1;
      end
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
