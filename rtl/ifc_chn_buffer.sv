// Channel buffer: two PRGs of H behind the channel port register. It checks the
// slot's channel TLAST against beat 4*prg_count-1 and hands H to the projection one
// PRG at a time. Each slot has one channel window, opened by the slot controller at
// the slot's symbol-3 residual burst. In a running slot the window keeps the beats
// up to the channel TLAST, whatever the residual stream brings, and a discard turns
// it to dropping the rest. A drop window ends at the channel TLAST or at a new slot,
// which is found at the pins where its first residual beat is taken, so no channel
// beat taken after that edge is dropped for the slot before.
module ifc_chn_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         port_valid,
  input  logic [95:0]  port_data,
  input  logic         port_last,
  input  logic         res_tvalid,
  input  logic [3:0]   res_tuser,
  input  logic         res_tready,
  input  logic [3:0]   res_symbol,
  input  logic         res_last,
  output logic         res_start,
  input  logic         chn_tvalid,
  input  logic         chn_tlast,
  input  logic         ready_hold,
  output logic         chn_tready,

  input  logic [7:0]   slot_prg_last,
  input  logic         discard,
  input  logic         window_new,
  input  logic         window_zero,
  input  logic         window_take,
  input  logic         window_drop,
  output logic         chn_error,

  output logic         h_valid,
  input  logic         h_ready,
  output logic [383:0] h_data,

  output logic         empty
);

  localparam int DEPTH = 8;

  typedef enum logic [1:0] {
    CLOSED = 2'd0,
    TAKE   = 2'd1,
    DROP   = 2'd2
  } window_t;

  logic [95:0] entry [DEPTH];
  logic [2:0]  write_pointer;
  logic        read_half;
  logic [3:0]  occupancy;
  logic [3:0]  occupancy_next;
  logic [9:0]  beat_count;
  window_t     window;
  window_t     window_next;
  logic        window_used;
  logic        tready_drop;
  logic        port_drop;
  logic        pop;
  logic        expect_last;
  logic        checked;
  logic        bad;
  logic        store;
  logic        window_open;
  logic        counted;
  logic        res_fresh;
  logic        three_take;
  logic        three_seen;
  logic        burst_owed;
  logic        burst_end;
  logic        pin_new;
  logic [3:0]  pin_ahead;
  logic        fenced;

  // Beat 4*prg_count-1 is beat 3 of PRG prg_count-1, which comes latched from
  // the controller to keep a subtractor out of the TREADY path.
  assign expect_last = beat_count[1:0] == 2'b11 && beat_count[9:2] == slot_prg_last;

  // Slot starts at the pins
  // A residual beat with TUSER 0 that starts a burst, counted as the controller
  // counts bursts, starts a slot for the channel, unless the slot before still
  // owes its channel burst. A slot owes it from the first beat of its first
  // burst with TUSER 3 until the burst's TLAST is taken or its beat
  // 4*prg_count-1 reaches the port register, and a TUSER-0 beat in between is
  // a bad beat of that slot. The port register holds the beat taken last.
  assign burst_end  = counted && expect_last;
  assign res_start  = res_tvalid && res_tready && res_tuser == 4'd0
                   && (res_fresh || res_last || res_symbol != 4'd0)
                   && !(burst_owed && !burst_end);
  assign three_take = res_tvalid && res_tready && res_tuser == 4'd3
                   && (res_fresh || res_last || res_symbol != 4'd3);

  // The channel TREADY falls on the edge that takes a start, and a drop window
  // closes one cycle later. Until the controller has taken every such start
  // (pin_ahead), its window strobes come from beats ahead of it in the stream
  // and are ignored. After a reset no burst is owed, since the rest of the
  // interrupted slot's burst is dropped and the next slot's cannot come before
  // that slot's start.
  assign fenced = pin_new || pin_ahead != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_fresh  <= 1'b1;
      pin_new    <= 1'b0;
      pin_ahead  <= 4'd0;
      three_seen <= 1'b1;
      burst_owed <= 1'b0;
    end else begin
      if (res_tvalid && res_tready) begin
        res_fresh <= 1'b0;
      end
      pin_new   <= res_start;
      pin_ahead <= pin_ahead + {3'd0, pin_new} - {3'd0, window_zero};

      if (res_start) begin
        three_seen <= 1'b0;
      end else if (three_take) begin
        three_seen <= 1'b1;
      end

      if (three_take && !three_seen) begin
        burst_owed <= 1'b1;
      end else if ((chn_tvalid && chn_tready && chn_tlast) || burst_end) begin
        burst_owed <= 1'b0;
      end
    end
  end

  // A beat let in by a drop window is dropped whatever the window does next
  assign checked = port_valid && !port_drop && window == TAKE && !discard;
  assign bad     = checked && port_last != expect_last;
  assign store   = checked && !bad;

  assign h_valid = occupancy >= 4'd4;
  assign pop = h_valid && h_ready;
  assign h_data = read_half ? {entry[7], entry[6], entry[5], entry[4]}
                            : {entry[3], entry[2], entry[1], entry[0]};
  assign empty = occupancy == 4'd0 && !port_valid;

  assign occupancy_next = discard ? 4'd0
                        : occupancy + {3'd0, store} - (pop ? 4'd4 : 4'd0);

  // Channel window
  // A discard or a bad beat without TLAST leaves the rest of the burst to be
  // dropped, unless its TLAST is in the port register now. A slot opens one
  // window at most, so a second symbol-3 burst of a dropped slot opens none.
  always_comb begin
    window_next = window;
    window_open = 1'b0;
    if (window == TAKE) begin
      if (discard) begin
        window_next = (port_valid && port_last) ? CLOSED : DROP;
      end else if (bad) begin
        window_next = port_last ? CLOSED : DROP;
      end else if (store && port_last) begin
        window_next = CLOSED;
      end
    end else if (window_new || pin_new) begin
      window_next = CLOSED;
    end else if (window_take && !fenced) begin
      window_next = TAKE;
      window_open = 1'b1;
    end else if (window_drop && !window_used && !fenced) begin
      window_next = DROP;
      window_open = 1'b1;
    end else if (window == DROP && port_valid && port_last) begin
      window_next = CLOSED;
    end
  end

  // Beats of the window's burst, kept or dropped. A beat that a drop window let
  // in just before a keep window opened is not one of them.
  assign counted = port_valid && !(port_drop && window == TAKE);

  // A reset opens a drop window for the rest of the interrupted slot's burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window      <= DROP;
      window_used <= 1'b0;
      port_drop   <= 1'b0;
      chn_error   <= 1'b0;
      beat_count  <= 10'd0;
    end else begin
      window    <= window_next;
      port_drop <= chn_tvalid && chn_tready && tready_drop;
      chn_error <= bad;

      if (window_new) begin
        window_used <= 1'b0;
      end else if ((window_take || window_drop) && !fenced) begin
        window_used <= 1'b1;
      end

      if (window_open) begin
        beat_count <= 10'd0;
      end else if (counted) begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  // Buffer pointers and TREADY
  // TREADY also falls in the cycle after a TLAST or a slot start is taken, until
  // it has reached the window, so no beat of the next burst slips in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_half     <= 1'b0;
      occupancy     <= 4'd0;
      chn_tready    <= 1'b0;
      tready_drop   <= 1'b0;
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
      occupancy   <= occupancy_next;
      chn_tready  <= !ready_hold
                  && !(chn_tvalid && chn_tready && chn_tlast)
                  && !res_start
                  && (window_next == DROP
                      || (window_next == TAKE && occupancy_next <= 4'(DEPTH - 2)));
      tready_drop <= window_next == DROP;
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
