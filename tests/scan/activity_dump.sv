// Dumps the design's nets from +dump_from_ns to +dump_to_ns, for the power of a test mode.
`timescale 1ns / 1ps

module activity_dump;

  initial begin
    string file;
    real from_ns;
    real to_ns;

    if (!$value$plusargs("vcd=%s", file)) begin
      $fatal(1, "activity dump: no +vcd=FILE given");
    end
    if (!$value$plusargs("dump_from_ns=%f", from_ns)) begin
      from_ns = 0.0;
    end
    if (!$value$plusargs("dump_to_ns=%f", to_ns)) begin
      to_ns = 0.0;
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars;
    if (to_ns > from_ns) begin
      #(to_ns - from_ns);
      $dumpflush;
      $dumpoff;
    end
  end

endmodule
