`timescale 1ns/1ps

module kiewa_tb_axi (
  input  logic        core_clk,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        pre_axi,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  int     errors;
  bit     armed;                       // protocol checks run once the first reset has acted
  int     timeout_cycles;              // aclk cycles a transfer may wait before it is reported
  int     max_lag;                     // valids and readies start up to this many cycles late
  longint aw_count;                    // address handshakes so far
  longint w_count;
  longint ar_count;
  realtime aw_time;                    // edges of the last handshakes
  realtime w_time;
  realtime b_time;
  realtime ar_time;
  realtime r_time;

  logic       b_hold;                  // response offered and not taken at the last edge
  logic [1:0] b_hold_resp;
  logic       r_hold;
  logic [1:0] r_hold_resp;
  logic [31:0] r_hold_data;

  initial begin
    awaddr = '0;
    awprot = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arprot = '0;
    arvalid = 1'b0;
    rready = 1'b0;
    errors = 0;
    armed = 1'b0;
    timeout_cycles = 3000;
    max_lag = 0;
    aw_count = 0;
    w_count = 0;
    ar_count = 0;
    aw_time = 0;
    w_time = 0;
    b_time = 0;
    ar_time = 0;
    r_time = 0;
    b_hold = 1'b0;
    b_hold_resp = '0;
    r_hold = 1'b0;
    r_hold_resp = '0;
    r_hold_data = '0;
  end

  function automatic void fail(input string message);
    errors++;
    $error("AXI: %s", message);
  endfunction

  // Inputs change on the falling edge of core_clk that comes before a rising edge of aclk.
  task automatic tick();
    do @(negedge core_clk); while (aclk !== 1'b0);
  endtask

  function automatic int lag();
    return (max_lag > 0) ? $urandom_range(max_lag) : 0;
  endfunction

  // WRITE
  task automatic do_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                          output logic [1:0] resp, output bit done);
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    bit b_take;
    int aw_wait;
    int w_wait;
    int b_wait;
    int waited;

    aw_done = 1'b0;
    w_done = 1'b0;
    aw_wait = lag();
    w_wait = lag();
    b_wait = lag();
    waited = 0;
    resp = 2'b11;
    done = 1'b0;
    tick();
    forever begin
      if (aresetn !== 1'b1) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        return;
      end
      if (!aw_done && aw_wait == 0 && !awvalid) begin
        awaddr = addr;
        awprot = 3'($urandom);
        awvalid = 1'b1;
      end
      if (!w_done && w_wait == 0 && !wvalid) begin
        wdata = data;
        wstrb = strb;
        wvalid = 1'b1;
      end
      bready = (b_wait == 0);

      @(posedge pre_axi);
      aw_take = awvalid && (awready === 1'b1);
      w_take = wvalid && (wready === 1'b1);
      b_take = bready && (bvalid === 1'b1);
      if (bvalid === 1'b1 && !(aw_done && w_done))
        fail($sformatf("bvalid before the write to %h was accepted", addr));
      if (b_take) begin
        resp = bresp;
        b_time = $realtime + 0.001;
      end
      if (aw_take)
        aw_time = $realtime + 0.001;
      if (w_take)
        w_time = $realtime + 0.001;
      tick();

      if (aw_take) begin
        awvalid = 1'b0;
        aw_done = 1'b1;
        aw_count++;
      end
      if (w_take) begin
        wvalid = 1'b0;
        w_done = 1'b1;
        w_count++;
      end
      if (b_take && aresetn === 1'b1) begin
        bready = 1'b0;
        done = 1'b1;
        return;
      end
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
      if (b_wait > 0 && aw_done && w_done)
        b_wait--;
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("write to %h not completed after %0d cycles (aw %0d w %0d)", addr, waited, aw_done, w_done));
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        return;
      end
    end
  endtask

  // TWO WRITES BACK TO BACK
  // The second address and data wait on the bus from the first handshake on, and bready stays
  // high, so the slave takes a write in every second cycle of aclk.
  logic [15:0] pair_addr [2];
  logic [31:0] pair_data [2];
  logic [3:0]  pair_strb [2];
  logic [1:0]  pair_resp [2];
  bit          pair_hold = 1'b0;       // keep bready low for the first response until pair_release
  bit          pair_release = 1'b0;

  task automatic do_write_pair(output bit done);
    bit aw_done;
    bit w_done;
    bit aw_take;
    bit w_take;
    bit b_take;
    logic [1:0] resp;
    int sent;
    int answered;
    int waited;

    aw_done = 1'b0;
    w_done = 1'b0;
    sent = 0;
    answered = 0;
    waited = 0;
    pair_resp[0] = 2'b11;
    pair_resp[1] = 2'b11;
    done = 1'b0;
    tick();
    forever begin
      if (aresetn !== 1'b1) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        return;
      end
      if (sent < 2 && !aw_done && !awvalid) begin
        awaddr = pair_addr[sent];
        awprot = 3'($urandom);
        awvalid = 1'b1;
      end
      if (sent < 2 && !w_done && !wvalid) begin
        wdata = pair_data[sent];
        wstrb = pair_strb[sent];
        wvalid = 1'b1;
      end
      bready = !(pair_hold && answered == 0 && !pair_release);

      @(posedge pre_axi);
      aw_take = awvalid && (awready === 1'b1);
      w_take = wvalid && (wready === 1'b1);
      b_take = bready && (bvalid === 1'b1);
      resp = bresp;
      if (b_take && answered >= sent)
        fail($sformatf("bvalid before write %0d of a pair was accepted", answered));
      if (b_take)
        b_time = $realtime + 0.001;
      if (aw_take)
        aw_time = $realtime + 0.001;
      if (w_take)
        w_time = $realtime + 0.001;
      tick();

      if (aw_take) begin
        awvalid = 1'b0;
        aw_done = 1'b1;
        aw_count++;
      end
      if (w_take) begin
        wvalid = 1'b0;
        w_done = 1'b1;
        w_count++;
      end
      if (aw_done && w_done) begin
        sent++;
        aw_done = 1'b0;
        w_done = 1'b0;
      end
      if (b_take && answered < 2) begin
        pair_resp[answered] = resp;
        answered++;
      end
      if (answered == 2 && aresetn === 1'b1) begin
        bready = 1'b0;
        done = 1'b1;
        return;
      end
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("pair of writes to %h not completed after %0d cycles (%0d sent, %0d answered)",
                       pair_addr[0], waited, sent, answered));
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b0;
        return;
      end
    end
  endtask

  // READ
  task automatic do_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                         output bit done);
    bit ar_done;
    bit ar_take;
    bit r_take;
    int ar_wait;
    int r_wait;
    int waited;

    ar_done = 1'b0;
    ar_wait = lag();
    r_wait = lag();
    waited = 0;
    resp = 2'b11;
    data = '0;
    done = 1'b0;
    tick();
    forever begin
      if (aresetn !== 1'b1) begin
        arvalid = 1'b0;
        rready = 1'b0;
        return;
      end
      if (!ar_done && ar_wait == 0 && !arvalid) begin
        araddr = addr;
        arprot = 3'($urandom);
        arvalid = 1'b1;
      end
      rready = (r_wait == 0);

      @(posedge pre_axi);
      ar_take = arvalid && (arready === 1'b1);
      r_take = rready && (rvalid === 1'b1);
      if (rvalid === 1'b1 && !ar_done)
        fail($sformatf("rvalid before the read of %h was accepted", addr));
      if (r_take) begin
        resp = rresp;
        data = rdata;
        r_time = $realtime + 0.001;
      end
      if (ar_take)
        ar_time = $realtime + 0.001;
      tick();

      if (ar_take) begin
        arvalid = 1'b0;
        ar_done = 1'b1;
        ar_count++;
      end
      if (r_take && aresetn === 1'b1) begin
        rready = 1'b0;
        done = 1'b1;
        return;
      end
      if (ar_wait > 0)
        ar_wait--;
      if (r_wait > 0 && ar_done)
        r_wait--;
      waited++;
      if (waited > timeout_cycles) begin
        fail($sformatf("read of %h not completed after %0d cycles", addr, waited));
        arvalid = 1'b0;
        rready = 1'b0;
        return;
      end
    end
  endtask

  // REQUESTS
  // One process per direction runs the transfers, so the calls below stay small wherever they are used.
  bit          write_go = 1'b0;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [1:0]  write_resp;
  bit          write_done;
  bit          read_go = 1'b0;
  logic [15:0] read_addr;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  bit          read_done;

  bit          write_two = 1'b0;       // write_go starts do_write_pair

  always begin
    wait (write_go);
    if (write_two)
      do_write_pair(write_done);
    else
      do_write(write_addr, write_data, write_strb, write_resp, write_done);
    write_go = 1'b0;
  end

  always begin
    wait (read_go);
    do_read(read_addr, read_data, read_resp, read_done);
    read_go = 1'b0;
  end

  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output bit done);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_go = 1'b1;
    wait (!write_go);
    resp = write_resp;
    done = write_done;
  endtask

  task automatic write_pair(input logic [15:0] addr0, input logic [31:0] data0, input logic [3:0] strb0,
                            input logic [15:0] addr1, input logic [31:0] data1, input logic [3:0] strb1,
                            output logic [1:0] resp0, output logic [1:0] resp1, output bit done);
    pair_addr[0] = addr0;
    pair_data[0] = data0;
    pair_strb[0] = strb0;
    pair_addr[1] = addr1;
    pair_data[1] = data1;
    pair_strb[1] = strb1;
    write_two = 1'b1;
    write_go = 1'b1;
    wait (!write_go);
    write_two = 1'b0;
    resp0 = pair_resp[0];
    resp1 = pair_resp[1];
    done = write_done;
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit done);
    read_addr = addr;
    read_go = 1'b1;
    wait (!read_go);
    data = read_data;
    resp = read_resp;
    done = read_done;
  endtask

  // RESPONSE STABILITY
  always @(posedge pre_axi) begin
    if (armed && aresetn === 1'b1) begin
      if (b_hold) begin
        if (bvalid !== 1'b1)
          fail("bvalid dropped before bready");
        else if (bresp !== b_hold_resp)
          fail("bresp changed while bvalid waited for bready");
      end
      if (r_hold) begin
        if (rvalid !== 1'b1)
          fail("rvalid dropped before rready");
        else if (rresp !== r_hold_resp || rdata !== r_hold_data)
          fail("rdata or rresp changed while rvalid waited for rready");
      end
      b_hold = (bvalid === 1'b1) && !bready;
      b_hold_resp = bresp;
      r_hold = (rvalid === 1'b1) && !rready;
      r_hold_resp = rresp;
      r_hold_data = rdata;
    end else begin
      b_hold = 1'b0;
      r_hold = 1'b0;
    end
  end

endmodule
