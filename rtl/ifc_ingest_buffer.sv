// Residual stream buffer of eight beats behind the port register
module ifc_ingest_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        port_valid,
  input  logic [95:0] port_data,
  input  logic [3:0]  port_symbol,
  input  logic        port_last,
  input  logic        port_start,
  input  logic        ready_hold,
  output logic        res_tready,

  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [95:0] beat_data,
  output logic [3:0]  beat_symbol,
  output logic        beat_last,
  output logic        beat_start,

  output logic        empty
);

  localparam int DEPTH = 8;

  logic [101:0] entry [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   occupancy;
  logic [3:0]   occupancy_next;
  logic         pop;

  assign beat_valid = occupancy != 4'd0;
  assign pop = beat_valid && beat_ready;
  assign {beat_start, beat_last, beat_symbol, beat_data} = entry[read_pointer];
  assign empty = !beat_valid;

  assign occupancy_next = occupancy + {3'd0, port_valid} - {3'd0, pop};

  // Pointers and TREADY
  // TREADY is registered, so a beat can still be taken at the pins after it falls
  // and one more can sit in the port register. It stays high only while two
  // entries are left beyond every beat already let in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      occupancy     <= 4'd0;
      res_tready    <= 1'b0;
    end else begin
      if (port_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      occupancy  <= occupancy_next;
      res_tready <= !ready_hold && occupancy_next <= 4'(DEPTH - 2);
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (port_valid && write_pointer == 3'(i)) begin
        entry[i] <= {port_start, port_last, port_symbol, port_data};
      end
    end
  end

endmodule
