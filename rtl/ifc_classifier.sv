// Shared classifier of the four carriers.
//
// Final moments wait in a queue of four per carrier, and a round-robin grant,
// registered a cycle ahead of the job load, moves one of them into the job
// register. Two preparation stages then feed one of two divider lanes in turn,
// each lane with a radix-2 divider for floor(N * A4 * 2^s / A2^2) and one for
// the 12-bit quotient of the normalized M2 / (N * |d|^2). A lane needs 18
// cycles, so back-to-back work gives a result every nine cycles, and lanes
// retire in load order, which keeps each carrier's results in order. Work of a
// carrier that is held in reset is marked dead and not written. Each result
// carries its slot tag, and a lane takes the kappa thresholds of the result's
// carrier and tag when it loads.
module ifc_classifier (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        carrier_hold,
  input  logic [3:0]        carrier_hold_next,
  input  logic [3:0]        mom_valid,
  input  logic [3:0]        mom_valid_next,
  input  logic [3:0][112:0] mom_data,
  input  logic [3:0][1:0][63:0] slot_kappa,

  output logic              write_valid,
  input  logic              write_ready,
  output logic [1:0]        write_carrier,
  output logic [7:0]        write_prg,
  output logic [7:0]        write_count,
  output logic              write_last,
  output logic [32:0]       write_data,
  output logic [3:0]        overflow
);

  localparam int LANES = 2;

  // Kogge-Stone sum of two 48-bit words, modulo 2^48
  function automatic logic [47:0] prefix_add(input logic [47:0] a, input logic [47:0] b);
    logic [47:0] generate_bits;
    logic [47:0] propagate_bits;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int distance = 1; distance < 48; distance = distance * 2) begin
      // Falling bit order, so every bit reads the previous level of its lower neighbour
      for (int i = 47; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    return (a ^ b) ^ {generate_bits[46:0], 1'b0};
  endfunction

  // Queues
  logic [112:0]     queue_entry [16];
  logic [3:0][1:0]  write_pointer_q;
  logic [3:0][1:0]  read_pointer_q;
  logic [3:0][2:0]  fill_q;
  logic [1:0]       last_pick_q;
  logic [15:0]      entry_write_q;

  logic [3:0]   grant_q;
  logic         grant_valid_q;
  logic         grant_next;
  logic [3:0]   push;
  logic [3:0][1:0] write_pointer_next;
  logic [3:0][2:0] fill_next;
  logic [3:0]   push_next;
  logic         pick_valid;
  logic [1:0]   pick_carrier;
  logic         grant_valid;
  logic [1:0]   grant_carrier;
  logic [112:0] granted_entry;

  // Job stage
  logic         job_valid_q;
  logic         job_live_q;
  logic [1:0]   job_carrier_q;
  logic [112:0] job_q;

  logic [23:0] job_a2;
  logic [5:0]  job_e2;
  logic [23:0] job_a4;
  logic [6:0]  job_e4;
  logic [25:0] job_dnorm2;
  logic        job_half;
  logic [3:0][5:0] a2_piece;
  logic [27:0] a4_times15;
  logic [29:0] dnorm2_times15;

  // Preparation stage
  logic              prep_valid_q;
  logic              prep_live_q;
  logic [1:0]        prep_carrier_q;
  logic [31:0]       prep_moment_q;
  logic signed [8:0] prep_shift_q;
  logic [3:0][11:0]  prep_piece_square_q;
  logic [5:0][11:0]  prep_piece_cross_q;
  logic [33:0]       prep_den_q;
  logic [23:0]       prep_a2_q;
  logic [5:0]        prep_e2_q;
  logic [23:0]       prep_tag_q;
  logic              prep_slot_q;

  logic [95:0]  window_wide;
  logic [63:0]  window;
  logic         window_overflow;
  logic [47:0]  square_diagonal;
  logic [47:0]  square_cross_odd;
  logic [47:0]  square_cross_even;
  logic [47:0]  square_cross_middle;
  logic [47:0]  square_first_sum;
  logic [47:0]  square_first_carry;
  logic [47:0]  square_second_sum;
  logic [47:0]  square_second_carry;
  logic [47:0]  square;
  logic [4:0]   num_length;
  logic [5:0]   den_length;

  // Alignment stage
  logic        align_valid_q;
  logic        align_live_q;
  logic [1:0]  align_carrier_q;
  logic [63:0] align_window_q;
  logic        align_overflow_q;
  logic [47:0] align_square_q;
  logic [33:0] align_den_q;
  logic [5:0]  align_den_length_q;
  logic [23:0] align_num_q;
  logic [4:0]  align_num_length_q;
  logic [5:0]  align_e2_q;
  logic [23:0] align_tag_q;
  logic        align_slot_q;

  // Divider lanes
  logic [LANES-1:0]             lane_valid_q;
  logic [LANES-1:0]             lane_live_q;
  logic [LANES-1:0][1:0]        lane_carrier_q;
  logic [LANES-1:0]             lane_saturate_q;
  logic [LANES-1:0]             lane_a2_zero_q;
  logic [LANES-1:0]             lane_power_zero_q;
  logic signed [8:0]            lane_exponent_q [LANES];
  logic [LANES-1:0][23:0]       lane_tag_q;
  logic [LANES-1:0][63:0]       lane_kappa_q;
  logic [LANES-1:0][15:0]       kq_quotient;
  logic [LANES-1:0][11:0]       power_quotient;
  logic                         load_lane_q;
  logic                         retire_lane_q;
  logic [LANES-1:0]             lane_load_q;
  logic [LANES-1:0]             lane_load_next;
  logic                         retire_ready_q;
  logic [LANES-1:0]             lane_load;
  logic [LANES-1:0]             kq_busy_next;
  logic [LANES-1:0]             power_busy_next;

  logic                         align_valid_next;
  logic                         load_lane_next;
  logic                         retire_lane_next;
  logic [LANES-1:0]             lane_valid_next;
  logic                         divide_load_next;
  logic                         retire_ready_next;

  logic              retire_live;
  logic [1:0]        retire_carrier;
  logic              retire_saturate;
  logic              retire_a2_zero;
  logic              retire_power_zero;
  logic signed [8:0] retire_exponent;
  logic [23:0]       retire_tag;
  logic [63:0]       retire_kappa;
  logic [15:0]       retire_kq_quotient;
  logic [11:0]       retire_power_quotient;

  logic [15:0]       kq;
  logic [2:0]        class_code;
  logic signed [8:0] exponent;
  logic [15:0]       power_code;

  // Pipeline flow
  logic result_free;
  logic post_take;
  logic divide_load;
  logic align_free;
  logic align_load;
  logic prep_free;
  logic prep_load;
  logic job_free;

  // The register gates are clocked well ahead of the registers that drive
  // their enables, so every enable here is a register or a gate or two from
  // registers. lane_load_q, retire_ready_q, grant_valid_q and entry_write_q
  // are therefore worked out a cycle ahead from the next state.
  assign result_free = !write_valid || write_ready;
  assign post_take = retire_ready_q && result_free;
  assign divide_load = |lane_load_q;

  // The stages ahead of the lanes only take work when empty. That keeps the
  // ready path short and costs nothing, since a lane is busy for 18 cycles.
  assign align_free = !align_valid_q;
  assign align_load = prep_valid_q && align_free;
  assign prep_free = !prep_valid_q;
  assign prep_load = job_valid_q && prep_free;
  assign job_free = !job_valid_q;

  // Round-robin grant
  // The pick is only made while no grant is out, so the job register is still
  // empty when the granted entry arrives in the next cycle.
  always_comb begin
    pick_valid = 1'b0;
    pick_carrier = last_pick_q;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!pick_valid && fill_q[last_pick_q + 2'(offset)] != 3'd0) begin
        pick_valid = 1'b1;
        pick_carrier = last_pick_q + 2'(offset);
      end
    end
  end

  assign grant_next = job_free && !grant_valid && pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      grant_valid_q <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        grant_q[c] <= grant_next && (pick_carrier == 2'(c));
      end
      grant_valid_q <= grant_next;
    end
  end

  assign grant_valid = grant_valid_q;
  assign grant_carrier = {grant_q[3] || grant_q[2], grant_q[3] || grant_q[1]};

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      push[c] = mom_valid[c] && !carrier_hold[c] && (fill_q[c] != 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fill_q <= '0;
      last_pick_q <= 2'd3;
      overflow <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        overflow[c] <= mom_valid[c] && !carrier_hold[c] && !push[c];
        if (carrier_hold[c]) begin
          write_pointer_q[c] <= '0;
          read_pointer_q[c] <= '0;
          fill_q[c] <= '0;
        end else begin
          if (push[c]) begin
            write_pointer_q[c] <= write_pointer_q[c] + 2'd1;
          end
          if (grant_q[c]) begin
            read_pointer_q[c] <= read_pointer_q[c] + 2'd1;
          end
          if (push[c] && !grant_q[c]) begin
            fill_q[c] <= fill_q[c] + 3'd1;
          end else if (grant_q[c] && !push[c]) begin
            fill_q[c] <= fill_q[c] - 3'd1;
          end
        end
      end
      if (job_free && !grant_valid && pick_valid) begin
        last_pick_q <= pick_carrier;
      end
    end
  end

  // Entry writes a cycle ahead
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_pointer_next[c] = write_pointer_q[c];
      fill_next[c] = fill_q[c];
      if (carrier_hold[c]) begin
        write_pointer_next[c] = '0;
        fill_next[c] = '0;
      end else begin
        if (push[c]) begin
          write_pointer_next[c] = write_pointer_q[c] + 2'd1;
        end
        if (push[c] && !grant_q[c]) begin
          fill_next[c] = fill_q[c] + 3'd1;
        end else if (grant_q[c] && !push[c]) begin
          fill_next[c] = fill_q[c] - 3'd1;
        end
      end
      push_next[c] = mom_valid_next[c] && !carrier_hold_next[c] && (fill_next[c] != 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 4; k++) begin
          entry_write_q[4*c+k] <= push_next[c] && (write_pointer_next[c] == 2'(k));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (entry_write_q[e]) begin
        queue_entry[e] <= mom_data[e/4];
      end
    end
  end

  // Job register
  // Each queue selects its head with its own read pointer, and the grant masks
  // it, so only the masked words travel to the job register.
  always_comb begin
    granted_entry = '0;
    for (int c = 0; c < 4; c++) begin
      granted_entry = granted_entry | (queue_entry[{2'(c), read_pointer_q[c]}] & {113{grant_q[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid_q <= 1'b0;
      job_live_q <= 1'b0;
    end else if (job_free) begin
      job_valid_q <= grant_valid;
      job_live_q <= grant_valid && !carrier_hold[grant_carrier];
    end else begin
      if (prep_load) begin
        job_valid_q <= 1'b0;
      end
      if (carrier_hold[job_carrier_q]) begin
        job_live_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      job_carrier_q <= grant_carrier;
      job_q <= granted_entry;
    end
  end

  // Preparation: N * A4, the 6x6 products of A2^2, N * |d|^2 and the kq shift
  // We square A2 in 6-bit pieces because a 12x12 product alone left no margin
  // in this stage.
  assign job_a2 = job_q[23:0];
  assign job_e2 = job_q[29:24];
  assign job_a4 = job_q[53:30];
  assign job_e4 = job_q[60:54];
  assign job_dnorm2 = job_q[86:61];
  assign job_half = job_q[94];
  assign a4_times15 = {job_a4, 4'b0} - {4'b0, job_a4};
  assign dnorm2_times15 = {job_dnorm2, 4'b0} - {4'b0, job_dnorm2};
  assign a2_piece = job_a2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_valid_q <= 1'b0;
      prep_live_q <= 1'b0;
    end else if (prep_free) begin
      prep_valid_q <= job_valid_q;
      prep_live_q <= job_live_q && !carrier_hold[job_carrier_q];
    end else begin
      if (align_load) begin
        prep_valid_q <= 1'b0;
      end
      if (carrier_hold[prep_carrier_q]) begin
        prep_live_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prep_load) begin
      prep_carrier_q <= job_carrier_q;
      prep_moment_q <= job_half ? {1'b0, a4_times15, 3'b0} : {a4_times15, 4'b0};
      prep_shift_q <= $signed({2'b0, job_e4}) + 9'sd46 - $signed({2'b0, job_e2, 1'b0});
      for (int i = 0; i < 4; i++) begin
        prep_piece_square_q[i] <= a2_piece[i] * a2_piece[i];
      end
      prep_piece_cross_q[0] <= a2_piece[0] * a2_piece[1];
      prep_piece_cross_q[1] <= a2_piece[0] * a2_piece[2];
      prep_piece_cross_q[2] <= a2_piece[0] * a2_piece[3];
      prep_piece_cross_q[3] <= a2_piece[1] * a2_piece[2];
      prep_piece_cross_q[4] <= a2_piece[1] * a2_piece[3];
      prep_piece_cross_q[5] <= a2_piece[2] * a2_piece[3];
      prep_den_q <= job_half ? {1'b0, dnorm2_times15, 3'b0} : {dnorm2_times15, 4'b0};
      prep_a2_q <= job_a2;
      prep_e2_q <= job_e2;
      prep_tag_q <= {job_q[111:95], job_q[93:87]};
      prep_slot_q <= job_q[112];
    end
  end

  // Alignment: the 64-bit window of N * A4 * 2^s, A2^2, and normalized A2 and
  // N * |d|^2. We shift by t = s + 32, so the window is bits 95:32 of the
  // moment shifted left by t. A shift of 96 or more only matters for the
  // overflow flag.
  assign window_wide = 96'(({96'b0, prep_moment_q} << prep_shift_q[6:0]) >> 32);

  always_comb begin
    if (prep_shift_q < 0) begin
      window = '0;
      window_overflow = 1'b0;
    end else if (prep_shift_q >= 9'sd96) begin
      window = '0;
      window_overflow = (prep_moment_q != 32'd0);
    end else begin
      window = window_wide[63:0];
      window_overflow = (window_wide[95:64] != 32'd0);
    end
  end

  // A2^2 from the pieces, each cross product counted twice
  assign square_diagonal = prep_piece_square_q;
  assign square_cross_odd = {5'b0, prep_piece_cross_q[5], prep_piece_cross_q[2], prep_piece_cross_q[0], 7'b0};
  assign square_cross_even = {11'b0, prep_piece_cross_q[4], prep_piece_cross_q[1], 13'b0};
  assign square_cross_middle = {17'b0, prep_piece_cross_q[3], 19'b0};

  // Four rows to two in carry-save form, then a prefix adder
  // A plain sum of the four rows was mapped as a ripple chain of about 28
  // gate levels, so the rows are compressed and added explicitly.
  assign square_first_sum = square_diagonal ^ square_cross_odd ^ square_cross_even;
  assign square_first_carry = {(square_diagonal[46:0] & square_cross_odd[46:0])
                               | (square_diagonal[46:0] & square_cross_even[46:0])
                               | (square_cross_odd[46:0] & square_cross_even[46:0]), 1'b0};
  assign square_second_sum = square_first_sum ^ square_first_carry ^ square_cross_middle;
  assign square_second_carry = {(square_first_sum[46:0] & square_first_carry[46:0])
                                | (square_first_sum[46:0] & square_cross_middle[46:0])
                                | (square_first_carry[46:0] & square_cross_middle[46:0]), 1'b0};
  assign square = prefix_add(square_second_sum, square_second_carry);

  always_comb begin
    num_length = '0;
    for (int i = 0; i < 24; i++) begin
      if (prep_a2_q[i]) begin
        num_length = 5'(i + 1);
      end
    end
  end

  always_comb begin
    den_length = '0;
    for (int i = 0; i < 34; i++) begin
      if (prep_den_q[i]) begin
        den_length = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid_q <= 1'b0;
      align_live_q <= 1'b0;
    end else if (align_free) begin
      align_valid_q <= prep_valid_q;
      align_live_q <= prep_live_q && !carrier_hold[prep_carrier_q];
    end else begin
      if (divide_load) begin
        align_valid_q <= 1'b0;
      end
      if (carrier_hold[align_carrier_q]) begin
        align_live_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (align_load) begin
      align_carrier_q <= prep_carrier_q;
      align_window_q <= window;
      align_overflow_q <= window_overflow;
      align_square_q <= square;
      align_den_q <= prep_den_q << (6'd34 - den_length);
      align_den_length_q <= den_length;
      align_num_q <= prep_a2_q << (5'd24 - num_length);
      align_num_length_q <= num_length;
      align_e2_q <= prep_e2_q;
      align_tag_q <= prep_tag_q;
      align_slot_q <= prep_slot_q;
    end
  end

  // Lane state a cycle ahead, for the lane loads and the retire condition
  always_comb begin
    align_valid_next = rst_n && (align_valid_q ? !divide_load : prep_valid_q);
    load_lane_next = rst_n && (load_lane_q ^ divide_load);
    retire_lane_next = rst_n && (retire_lane_q ^ post_take);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid_next[lane] = rst_n && (lane_load[lane]
                              || (lane_valid_q[lane] && !(post_take && (retire_lane_q == 1'(lane)))));
    end
    divide_load_next = align_valid_next && !lane_valid_next[load_lane_next];
    retire_ready_next = lane_valid_next[retire_lane_next] && !kq_busy_next[retire_lane_next]
                        && !power_busy_next[retire_lane_next];
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_load_next[lane] = divide_load_next && (load_lane_next == 1'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_load_q <= '0;
      retire_ready_q <= 1'b0;
    end else begin
      lane_load_q <= lane_load_next;
      retire_ready_q <= retire_ready_next;
    end
  end

  // Lane turns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_lane_q <= 1'b0;
      retire_lane_q <= 1'b0;
    end else begin
      if (divide_load) begin
        load_lane_q <= !load_lane_q;
      end
      if (post_take) begin
        retire_lane_q <= !retire_lane_q;
      end
    end
  end

  // Divider lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign lane_load[lane] = lane_load_q[lane];

    ifc_classifier_divider #(
      .WIDTH(48),
      .STEPS(16)
    ) u_kq_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .load     (lane_load[lane]),
      .load_next(lane_load_next[lane]),
      .divisor  (align_square_q),
      .remainder(align_window_q[63:16]),
      .dividend (align_window_q[15:0]),
      .busy_next(kq_busy_next[lane]),
      .quotient (kq_quotient[lane])
    );

    ifc_classifier_divider #(
      .WIDTH(34),
      .STEPS(12)
    ) u_power_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .load     (lane_load[lane]),
      .load_next(lane_load_next[lane]),
      .divisor  (align_den_q),
      .remainder({1'b0, align_num_q, 9'b0}),
      .dividend (12'b0),
      .busy_next(power_busy_next[lane]),
      .quotient (power_quotient[lane])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid_q[lane] <= 1'b0;
        lane_live_q[lane] <= 1'b0;
      end else if (lane_load[lane]) begin
        lane_valid_q[lane] <= 1'b1;
        lane_live_q[lane] <= align_live_q && !carrier_hold[align_carrier_q];
      end else begin
        if (post_take && (retire_lane_q == 1'(lane))) begin
          lane_valid_q[lane] <= 1'b0;
        end
        if (carrier_hold[lane_carrier_q[lane]]) begin
          lane_live_q[lane] <= 1'b0;
        end
      end
    end

    // The power exponent is 32 + E2 + len(A2) - len(N * |d|^2), less one when
    // the quotient's top bit is clear. The kappa thresholds are picked here, so
    // the class compare at retire sees them behind the lane mux alone, as it
    // sees the quotient.
    always_ff @(posedge clk) begin
      if (lane_load[lane]) begin
        lane_carrier_q[lane] <= align_carrier_q;
        lane_saturate_q[lane] <= align_overflow_q || (align_window_q[63:16] >= align_square_q);
        lane_a2_zero_q[lane] <= (align_num_length_q == 5'd0);
        lane_power_zero_q[lane] <= (align_num_length_q == 5'd0) || (align_den_length_q == 6'd0);
        lane_exponent_q[lane] <= 9'sd32 + $signed({3'b0, align_e2_q}) + $signed({4'b0, align_num_length_q})
                                 - $signed({3'b0, align_den_length_q});
        lane_tag_q[lane] <= align_tag_q;
        lane_kappa_q[lane] <= slot_kappa[align_carrier_q][align_slot_q];
      end
    end
  end

  // Result
  assign retire_live = lane_live_q[retire_lane_q];
  assign retire_carrier = lane_carrier_q[retire_lane_q];
  assign retire_saturate = lane_saturate_q[retire_lane_q];
  assign retire_a2_zero = lane_a2_zero_q[retire_lane_q];
  assign retire_power_zero = lane_power_zero_q[retire_lane_q];
  assign retire_exponent = lane_exponent_q[retire_lane_q];
  assign retire_tag = lane_tag_q[retire_lane_q];
  assign retire_kappa = lane_kappa_q[retire_lane_q];
  assign retire_kq_quotient = kq_quotient[retire_lane_q];
  assign retire_power_quotient = power_quotient[retire_lane_q];

  always_comb begin
    if (retire_a2_zero) begin
      kq = '0;
    end else if (retire_saturate) begin
      kq = 16'hFFFF;
    end else begin
      kq = retire_kq_quotient;
    end

    if (retire_a2_zero) begin
      class_code = 3'd0;
    end else if (kq < retire_kappa[15:0]) begin
      class_code = 3'd1;
    end else if (kq < retire_kappa[31:16]) begin
      class_code = 3'd2;
    end else if (kq < retire_kappa[47:32]) begin
      class_code = 3'd3;
    end else if (kq < retire_kappa[63:48]) begin
      class_code = 3'd4;
    end else begin
      class_code = 3'd0;
    end

    exponent = retire_exponent - (retire_power_quotient[11] ? 9'sd0 : 9'sd1);
    if (retire_power_zero) begin
      power_code = '0;
    end else if (exponent <= 9'sd0) begin
      power_code = {6'd1, 10'd0};
    end else if (exponent >= 9'sd64) begin
      power_code = {6'd63, 10'h3FF};
    end else if (retire_power_quotient[11]) begin
      power_code = {exponent[5:0], retire_power_quotient[10:1]};
    end else begin
      power_code = {exponent[5:0], retire_power_quotient[9:0]};
    end
  end

  // tag: last [23], count [22:15], prg [14:7], rank [6], index [5:0]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (post_take) begin
      write_valid <= retire_live && !carrier_hold[retire_carrier];
    end else if (write_ready) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (post_take) begin
      write_carrier <= retire_carrier;
      write_last <= retire_tag[23];
      write_count <= retire_tag[22:15];
      write_prg <= retire_tag[14:7];
      write_data <= {class_code, retire_tag[6:0], power_code, kq[15:9]};
    end
  end

endmodule
