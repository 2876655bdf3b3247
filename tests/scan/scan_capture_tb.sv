// At-speed launch and capture on the stitched netlist, from a random state or a low-power fill.
`timescale 1ns / 1ps

module scan_capture_tb;

  `include "scan_chains.svh"

  localparam real CORE_PERIOD_NS = 0.714;
  localparam real LAUNCH_NS = 20.0;
  localparam real LOAD_TCK_HALF_NS = 0.005;
  localparam real LOAD_NS = 1.0 + (2 * MAX_LENGTH + 3) * LOAD_TCK_HALF_NS;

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
  activity_dump u_activity_dump ();

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // CHAIN TABLE
  logic [MAX_LENGTH+35:0] table_rows [CHAIN_COUNT];
  int                     chain_length [CHAIN_COUNT];
  bit [MAX_LENGTH-1:0]    element_inverted [CHAIN_COUNT];
  int                     scan_flops = 0;

  // LOW-POWER FILL
  // A random value at a share fill_random of the positions. The others take 0 (zero fill) or
  // the value of the position before (adjacent fill). Values are those that the flops store.
  real fill_random;
  bit  fill_adjacent = 1'b0;
  bit  fill_value;

  function automatic bit next_fill();
    if (real'($urandom) / 4294967296.0 < fill_random) begin
      fill_value = 1'($urandom);
    end else if (!fill_adjacent) begin
      fill_value = 1'b0;
    end
    return fill_value;
  endfunction

  function automatic logic [255:0] filled_word(input int width);
    filled_word = '0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      filled_word[bit_index] = next_fill();
    end
  endfunction

  // FLOPS CHANGING AT EACH EDGE
  logic [MAX_LENGTH-1:0] held [CHAIN_COUNT];

  function automatic int count_changes();
    count_changes = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      count_changes += $countones(element_qn[chain] ^ held[chain]);
      held[chain] = element_qn[chain];
    end
  endfunction

  initial begin
    int unsigned seed;
    string table_file;
    bit counted;
    bit filled;
    real change_limit;
    int launch_changes;
    int capture_changes;
    bit [MAX_LENGTH-1:0] fill_qn [CHAIN_COUNT];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // The share of scan flops that change is counted where the chain table is given.
    counted = $value$plusargs("chains=%s", table_file);
    if (counted) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        table_rows[chain] = '1;
      end
      $readmemh(table_file, table_rows);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        chain_length[chain] = int'(table_rows[chain][31:0]);
        element_inverted[chain] = table_rows[chain][MAX_LENGTH+35:36];
        if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
          $fatal(1, "scan capture: chain %0d has length %0d", chain, chain_length[chain]);
        end
        scan_flops += chain_length[chain];
      end
    end
    filled = $value$plusargs("zero_fill=%f", fill_random);
    if ($value$plusargs("adjacent_fill=%f", fill_random)) begin
      filled = 1'b1;
      fill_adjacent = 1'b1;
    end
    if (filled && !counted) begin
      $fatal(1, "scan capture: a low-power fill needs +chains=FILE");
    end

    // CAPTURE SETTING
    // The simulator starts every flop at a random value, which stands for the load of a random
    // pattern. The inputs hold a random pattern too, and the resets are released, as in test mode
    // the tester drives them directly.
    core_clk = 1'b0;
    axi_aclk = 1'b0;
    tck = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_in = 16'($urandom);
    adc_data = 72'(random_word());
    adc_valid = 1'($urandom);
    thru_in_data = random_word();
    thru_in_valid = 1'($urandom);
    ro_ready = 1'($urandom);
    axi_awaddr = 16'($urandom);
    axi_awprot = 3'($urandom);
    axi_awvalid = 1'($urandom);
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
    axi_wvalid = 1'($urandom);
    axi_bready = 1'($urandom);
    axi_araddr = 16'($urandom);
    axi_arprot = 3'($urandom);
    axi_arvalid = 1'($urandom);
    axi_rready = 1'($urandom);

    // LOW-POWER LOAD
    // The fill replaces the random state of the scan flops and the random input words. The
    // chains are loaded through scan_in at a 10 ps tck, which the zero-delay netlist allows,
    // so that the launch and the dump windows stay those of the random fill.
    if (filled) begin
      fill_value = fill_adjacent ? 1'($urandom) : 1'b0;
      adc_data = 72'(filled_word(72));
      thru_in_data = filled_word(256);
      axi_awaddr = 16'(filled_word(16));
      axi_wdata = 32'(filled_word(32));
      axi_araddr = 16'(filled_word(16));
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        fill_qn[chain] = '0;
        for (int position = 1; position <= chain_length[chain]; position++) begin
          fill_qn[chain][position - 1] = !next_fill();
        end
      end
      if (LOAD_NS > LAUNCH_NS - 2.0) begin
        $fatal(1, "scan capture: a load of %0d cycles does not end before the dump", MAX_LENGTH);
      end

      // After MAX_LENGTH edges position p holds the bit shifted in p-1 cycles before the last.
      #(1.0);
      scan_en = 1'b1;
      #(LOAD_TCK_HALF_NS);
      for (int cycle = 0; cycle < MAX_LENGTH; cycle++) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          int position;
          position = MAX_LENGTH - cycle;
          if (position <= chain_length[chain]) begin
            scan_in[chain] = !fill_qn[chain][position - 1] ^ element_inverted[chain][position - 1];
          end
        end
        #(LOAD_TCK_HALF_NS);
        tck = 1'b1;
        #(LOAD_TCK_HALF_NS);
        tck = 1'b0;
      end
      #(LOAD_TCK_HALF_NS);
      scan_en = 1'b0;
      #(LOAD_TCK_HALF_NS);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (element_qn[chain] != fill_qn[chain]) begin
          $display("FAIL scan_capture: chain %0d holds %0d flops off the fill after its load", chain,
                   $countones(element_qn[chain] ^ fill_qn[chain]));
          $fatal(1);
        end
      end
      #(LAUNCH_NS - LOAD_NS);
    end else begin
      #(LAUNCH_NS);
    end

    // LAUNCH AND CAPTURE
    // Two core_clk pulses at the core period, with axi_aclk rising with the first as in functional use
    held = element_qn;
    axi_aclk = 1'b1;
    core_clk = 1'b1;
    #(CORE_PERIOD_NS / 2.0);
    core_clk = 1'b0;
    #(CORE_PERIOD_NS / 2.0);
    launch_changes = count_changes();
    axi_aclk = 1'b0;
    core_clk = 1'b1;
    #(CORE_PERIOD_NS / 2.0);
    core_clk = 1'b0;
    #(CORE_PERIOD_NS / 2.0);

    capture_changes = count_changes();

    #(5.0);
    $display("scan capture: launch at %0.3f ns, capture at %0.3f ns, seed %0d", LAUNCH_NS,
             LAUNCH_NS + CORE_PERIOD_NS, seed);
    if (counted) begin
      string fill_name;
      real launch_share;
      real capture_share;
      fill_name = "random fill";
      if (filled) begin
        fill_name = $sformatf("%0s fill at %0.3f", fill_adjacent ? "adjacent" : "zero", fill_random);
      end
      launch_share = 100.0 * launch_changes / scan_flops;
      capture_share = 100.0 * capture_changes / scan_flops;
      $display("scan capture: %0s, %0d scan flops, %0d (%0.1f%%) change at the launch edge, %0d (%0.1f%%) at the capture edge",
               fill_name, scan_flops, launch_changes, launch_share, capture_changes, capture_share);
      if ($value$plusargs("change_limit=%f", change_limit)
          && (launch_share > change_limit || capture_share > change_limit)) begin
        $display("FAIL scan_capture: %0.1f%% and %0.1f%% of the scan flops change at the two edges, over %0.1f%%",
                 launch_share, capture_share, change_limit);
        $fatal(1);
      end
    end
    $finish;
  end

endmodule
