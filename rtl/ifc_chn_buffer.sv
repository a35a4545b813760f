// Channel buffer: two PRGs of H behind the channel port register. It checks the
// slot's channel TLAST against beat 4*prg_count-1 and hands H to the projection one
// PRG at a time. Bursts of discarded slots are counted in pending_drops and taken
// and dropped up to their TLAST, ahead of the current slot's burst.
module ifc_chn_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         port_valid,
  input  logic [95:0]  port_data,
  input  logic         port_last,
  input  logic         chn_tvalid,
  input  logic         chn_tlast,
  input  logic         ready_hold,
  output logic         chn_tready,

  input  logic         slot_start,
  input  logic [7:0]   slot_prg_last,
  input  logic         discard,
  input  logic         chn_open,
  output logic         chn_error,

  output logic         h_valid,
  input  logic         h_ready,
  output logic [383:0] h_data,

  output logic         empty
);

  localparam int DEPTH = 8;

  logic [95:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic        read_half;
  logic [3:0]  occupancy;
  logic [3:0]  occupancy_next;
  logic [9:0]  beat_count;
  logic [1:0]  pending_drops;
  logic        slot_dropped;
  logic        chn_done;
  logic        done;
  logic        pop;
  logic        dropping;
  logic        expect_last;
  logic        bad;
  logic        store;
  logic        drop_end;
  logic        add_drop;

  // Current slot, as seen after a slot_start in this cycle
  assign done     = chn_done && !slot_start;
  assign dropping = pending_drops != 2'd0;

  // Beat 4*prg_count-1 is beat 3 of PRG prg_count-1, which comes latched from
  // the controller to keep a subtractor out of the TREADY path.
  assign expect_last = beat_count[1:0] == 2'b11 && beat_count[9:2] == slot_prg_last;
  assign bad   = port_valid && !dropping && !discard && port_last != expect_last;
  assign store = port_valid && !dropping && !discard && !bad;

  // A discard or a bad beat without TLAST leaves this slot's burst to be dropped,
  // unless its TLAST is already in or is in the port register now
  assign drop_end = port_valid && dropping && port_last;
  assign add_drop = (discard && !done && !(slot_dropped && !slot_start)
                     && !(port_valid && !dropping && port_last))
                 || (bad && !port_last);

  assign h_valid = occupancy >= 4'd4;
  assign pop = h_valid && h_ready;
  assign h_data = read_half ? {entry[7], entry[6], entry[5], entry[4]}
                            : {entry[3], entry[2], entry[1], entry[0]};
  assign empty = occupancy == 4'd0 && !port_valid;

  assign occupancy_next = discard ? 4'd0
                        : occupancy + {3'd0, store} - (pop ? 4'd4 : 4'd0);

  // Slot bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_drops <= 2'd0;
      slot_dropped  <= 1'b0;
      chn_done      <= 1'b0;
      chn_error     <= 1'b0;
      beat_count    <= 10'd0;
    end else begin
      chn_error <= bad;

      if (slot_start) begin
        chn_done     <= 1'b0;
        slot_dropped <= 1'b0;
        beat_count   <= 10'd0;
      end else if (store) begin
        beat_count <= beat_count + 10'd1;
      end

      if (drop_end && pending_drops == 2'd1 && slot_dropped && !slot_start) begin
        chn_done <= 1'b1;
      end else if (discard && port_valid && !dropping && port_last && !done) begin
        chn_done <= 1'b1;
      end else if (bad && port_last) begin
        chn_done <= 1'b1;
      end else if (store && port_last) begin
        chn_done <= 1'b1;
      end

      if (add_drop) begin
        slot_dropped <= 1'b1;
      end
      pending_drops <= pending_drops - {1'b0, drop_end} + {1'b0, add_drop};
    end
  end

  // Buffer pointers and TREADY
  // TREADY also falls for the cycles after a TLAST is taken, until the burst's end
  // has reached the bookkeeping, so no beat of the next burst slips in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_half     <= 1'b0;
      occupancy     <= 4'd0;
      chn_tready    <= 1'b0;
    end else begin
      if (discard) begin
        write_pointer <= 3'd0;
        read_half     <= 1'b0;
      end else begin
        if (store) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (pop) begin
          read_half <= !read_half;
        end
      end
      occupancy  <= occupancy_next;
      chn_tready <= !ready_hold
                 && !(chn_tvalid && chn_tready && chn_tlast)
                 && !(port_valid && port_last)
                 && (dropping || (chn_open && !done && occupancy_next <= 4'(DEPTH - 2)));
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (store && write_pointer == 3'(i)) begin
        entry[i] <= port_data;
      end
    end
  end

endmodule
