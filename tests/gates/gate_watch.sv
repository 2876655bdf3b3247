// Watch on every clock gate of the RTL, bound in beside the design's testbench.
`timescale 1ns/1ps

package gate_watch_pkg;

  string  names[$];
  longint closed[$];                    // rising edges of clk with the gate latched closed
  longint pulses[$];                    // rising edges of gclk among them

  function automatic int enroll(input string name);
    names.push_back(name);
    closed.push_back(0);
    pulses.push_back(0);
    return names.size() - 1;
  endfunction

endpackage

module gate_watch (
  input logic clk,
  input logic en,
  input logic gclk
);

  import gate_watch_pkg::*;

  string gate;
  string name;
  int    index;
  logic  open;

  function automatic int last_dot(input string text);
    for (int i = text.len() - 1; i >= 0; i--)
      if (text[i] == ".")
        return i;
    return -1;
  endfunction

  // NAME
  // %m ends in this watch's own instance name, so the gate is the level above it.
  initial begin
    gate = $sformatf("%m");
    gate = gate.substr(0, last_dot(gate) - 1);
    name = gate.substr(last_dot(gate) + 1, gate.len() - 1);
    index = enroll(name);
  end

  // The gate's own test_en pin is not used, so that a wrong one shows. Register and macro gates
  // alike open for scan shift alone. scan_en is taken from the bench and latched like the enable,
  // since it changes only while the clocks are low.
  always_latch begin
    if (!clk)
      open = en || kiewa_trg_tb.scan_en;
  end

  always @(posedge clk) begin
    if (open === 1'b0)
      closed[index]++;
  end

  always @(posedge gclk) begin
    if (open === 1'b0) begin
      if (pulses[index] == 0)
        kiewa_trg_tb.fail($sformatf("clock gate %s: gclk rose at %0t ps with en and its test enable low", gate,
                                    $realtime));
      pulses[index]++;
    end
  end

endmodule

module gate_report;

  import gate_watch_pkg::*;

  final begin
    int     gates[string];
    int     seen[string];
    longint edges[string];
    longint rises[string];

    foreach (names[i]) begin
      if (!gates.exists(names[i])) begin
        gates[names[i]] = 0;
        seen[names[i]] = 0;
        edges[names[i]] = 0;
        rises[names[i]] = 0;
      end
      gates[names[i]]++;
      seen[names[i]] += closed[i] > 0;
      edges[names[i]] += closed[i];
      rises[names[i]] += pulses[i];
    end
    foreach (gates[name])
      $display("GATES %s: %0d gates, %0d seen closed, %0d closed edges, %0d pulses", name, gates[name], seen[name],
               edges[name], rises[name]);
  end

endmodule

bind clock_gate gate_watch u_gate_watch (
  .clk (clk),
  .en  (en),
  .gclk(gclk)
);

bind kiewa_trg_tb gate_report u_gate_report ();
