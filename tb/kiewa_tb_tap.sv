`timescale 1ns/1ps

module kiewa_tb_tap (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  real     half_ns;                    // tck high and low phases
  real     phase_ns;                   // delay from start_clock to the first low phase
  bit      running = 1'b0;
  bit      parked = 1'b1;              // the clock process waits for running, with no edge to come
  real     stretch_ns;                 // added once to the next low phase
  realtime t_capture;                  // rising edge that captured the last data register
  realtime t_update;                   // rising edge that entered Update-DR last
  realtime t_edge;                     // rising edge of the last step

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    half_ns = 5.0;
    phase_ns = 3.217;
    running = 1'b0;
    stretch_ns = 0.0;
    t_capture = 0;
    t_update = 0;
    t_edge = 0;
  end

  // CLOCK
  always begin
    parked = 1'b1;
    wait (running);
    parked = 1'b0;
    #(half_ns + stretch_ns);
    stretch_ns = 0.0;
    tck = 1'b1;
    #(half_ns);
    tck = 1'b0;
  end

  task automatic start_clock();
    #(phase_ns);
    running = 1'b1;
  endtask

  // A cycle under way still ends with its rising and falling edges.
  task automatic stop_clock();
    running = 1'b0;
    wait (parked);
  endtask

  // ONE TCK CYCLE
  // tms and tdi change after the falling edge, and tdo is read at the rising edge.
  task automatic step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    t_edge = $realtime;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles) step(1'b0, 1'b0, unused);
  endtask

  // Test-Logic-Reset by tms, then Run-Test/Idle
  task automatic reset_by_tms();
    logic unused;
    repeat (6) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic do_ir_scan(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    step(1'b1, 1'b0, bit_out);
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
  endtask

  task automatic do_dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    step(1'b1, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    step(1'b0, 1'b0, bit_out);
    t_capture = t_edge;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1, 1'b0, bit_out);
    t_update = t_edge;
    step(1'b0, 1'b0, bit_out);
  endtask

  // REQUESTS
  // A single process runs the scans, so the calls stay small wherever they are used.
  bit          scan_go = 1'b0;
  bit          scan_ir;
  int          scan_length;
  logic [63:0] scan_in_bits;
  logic [63:0] scan_out_bits;

  always begin
    logic [3:0] captured;
    wait (scan_go);
    if (scan_ir) begin
      do_ir_scan(scan_in_bits[3:0], captured);
      scan_out_bits = {60'b0, captured};
    end else begin
      do_dr_scan(scan_length, scan_in_bits, scan_out_bits);
    end
    scan_go = 1'b0;
  end

  task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
    scan_ir = 1'b1;
    scan_in_bits = {60'b0, code};
    scan_go = 1'b1;
    wait (!scan_go);
    captured = scan_out_bits[3:0];
  endtask

  task automatic dr_scan(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan_ir = 1'b0;
    scan_length = length;
    scan_in_bits = data_in;
    scan_go = 1'b1;
    wait (!scan_go);
    data_out = scan_out_bits;
  endtask

endmodule
