// Four-state check that no control output is unknown once the resets have asserted, with tck stopped.
`timescale 1ps / 1ps

module control_outputs_tb;

  localparam int CORE_HALF_PS = 357;
  localparam int RESET_CYCLES = 16;     // twice the specification's minimum of core_rst_n
  localparam int RUN_CYCLES = 400;

  // PORTS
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

  kiewa_trg dut (.*);

  // CONTROL OUTPUTS
  localparam int CONTROLS = 10;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
    "ro_valid", "ro_last", "trig_flag", "thru_out_valid", "tdo"
  };

  wire [CONTROLS-1:0] controls = {
    tdo, thru_out_valid, trig_flag, ro_last, ro_valid,
    axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready
  };

  // CLOCKS
  // axi_aclk is core_clk divided by two with rising edges aligned. tck never runs.
  bit clocks_on;

  initial begin
    core_clk = 1'b0;
    axi_aclk = 1'b0;
    wait (clocks_on);
    forever begin
      #(CORE_HALF_PS) core_clk = 1'b1;
      axi_aclk = !axi_aclk;
      #(CORE_HALF_PS) core_clk = 1'b0;
    end
  end

  // CHECK
  // Every output is sampled on both edges of core_clk once checking starts.
  bit checking;
  int unknown_samples;
  int samples;

  always @(core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          unknown_samples++;
          if (unknown_samples <= 20) begin
            $error("%s is %b at %0t ps", CONTROL_NAMES[index], controls[index], $time);
          end
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    // +skip_reset=core, axi or tap leaves that reset out, which must make the check fail.
    string skipped;
    if (!$value$plusargs("skip_reset=%s", skipped)) begin
      skipped = "";
    end

    // Inputs idle and known, resets asserted together at power-up, tck held low
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = skipped == "tap";
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = skipped == "core";
    axi_aresetn = skipped == "axi";
    adc_data = '0;
    adc_valid = 1'b0;
    thru_in_data = '0;
    thru_in_valid = 1'b0;
    ro_ready = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;

    // trst_n resets the TAP without a tck edge.
    #(1000);
    trst_n = 1'b1;
    clocks_on = 1'b1;

    // From here the resets have acted for a core edge, so every control output must be known.
    @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;

    // Idle after reset, then a read and a write, each held until the slave takes it
    repeat (RUN_CYCLES / 2) @(posedge core_clk);
    @(posedge axi_aclk);
    axi_araddr = 16'h0000;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    axi_awaddr = 16'h000C;
    axi_awvalid = 1'b1;
    axi_wdata = 32'h3;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    for (int cycle = 0; cycle < 16 && (axi_arvalid || axi_awvalid || axi_wvalid); cycle++) begin
      @(posedge axi_aclk);
      if (axi_arready === 1'b1) axi_arvalid <= 1'b0;
      if (axi_awready === 1'b1) axi_awvalid <= 1'b0;
      if (axi_wready === 1'b1) axi_wvalid <= 1'b0;
    end
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    ro_ready = 1'b1;
    repeat (RUN_CYCLES / 2) @(posedge core_clk);

    checking = 1'b0;
    $display("control outputs: %0d outputs, %0d samples, %0d unknown", CONTROLS, samples, unknown_samples);
    if (unknown_samples > 0) begin
      $display("FAIL control_outputs: %0d unknown samples", unknown_samples);
      $fatal(1);
    end
    $display("PASS control_outputs");
    $finish;
  end

endmodule
