// Readout stream of an accepted window, trigger word first.
module readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,    // lightly loaded copy for the port gate
  input  logic         readout_start,
  input  logic [15:0]  header_time,
  input  logic [2:0]   header_pol,
  input  logic [23:0]  header_score,
  input  logic [15:0]  header_taken,
  input  logic [15:0]  header_busy,
  input  logic [15:0]  header_stale,
  input  logic [6:0]   header_pre,
  output logic         read_request,
  input  logic         read_accept,
  input  logic         read_valid,
  input  logic [127:0] read_data,
  output logic [127:0] ro_data,
  output logic         ro_valid,
  output logic         ro_last,
  input  logic         ro_ready,
  output logic         readout_done
);

  localparam logic [7:0] LAST_BEAT = 8'd192;

  // READ CREDITS
  // Reads return three cycles after they are accepted. Two buffer entries
  // take every read in flight, so a read is asked for only when the reads
  // pending and the entries stored leave room.
  logic         streaming;
  logic [1:0]   pending;
  logic [1:0]   stored;
  logic         arrive;
  logic         out_valid;
  logic         free;
  logic         pop;
  logic [7:0]   beat;                  // beat in the output register
  logic [127:0] buffer [2];
  logic         last_taken;
  logic         write_slot;
  logic         read_slot;

  assign arrive = streaming & read_valid;
  assign read_request = streaming & ((pending + stored) < 2'd2);
  assign free = ~out_valid | ro_ready;
  assign pop = free & (stored != 2'd0);
  assign last_taken = out_valid & ro_ready & ro_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      pending <= '0;
      stored <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (readout_start) begin
        streaming <= 1'b1;
      end else if (last_taken) begin
        streaming <= 1'b0;
      end
      pending <= pending + {1'b0, read_accept & streaming} - {1'b0, arrive};
      stored <= stored + {1'b0, arrive} - {1'b0, pop};
      if (arrive) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      buffer[write_slot] <= read_data;
    end
  end

  // OUTPUT REGISTER
  // ro_ready arrives late and loads every data bit, so it selects last
  // between values prepared from registers. ro_data may take a stale
  // entry while ro_valid falls, which the sink ignores.
  logic         have;
  logic         next_last;
  logic [127:0] next_data;

  assign have = stored != 2'd0;
  assign next_last = have & (beat == LAST_BEAT - 8'd1);
  assign next_data = readout_start ? {25'd0, header_pre, header_stale, header_busy, header_taken,
                                      header_score, 5'd0, header_pol, header_time}
                                   : buffer[read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      ro_last <= 1'b0;
      beat <= '0;
    end else if (readout_start) begin
      out_valid <= 1'b1;
      ro_last <= 1'b0;
      beat <= '0;
    end else if (free) begin
      out_valid <= have;
      ro_last <= next_last;
      if (have) begin
        beat <= beat + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ro_ready | ~out_valid | readout_start) begin
      ro_data <= next_data;
    end
  end

  // rst_n asserts without a clock edge, so the valid drops at once.
  assign ro_valid = out_valid & port_rst_n;

  // The release is registered here, since ro_ready comes from the east edge and the window state sits far west.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_done <= 1'b0;
    end else begin
      readout_done <= last_taken;
    end
  end

endmodule
