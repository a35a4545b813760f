// Ingest: the residual stream buffer and the covariance MAC of symbols 0 to 3.
// Each vector's 16 outer-product terms are formed by eight 12x12 multipliers over
// four cycles, in an operand, multiply, pair-add and sum pipeline, and summed
// exactly per PRG. After a PRG's last vector the sums are shifted into the hold
// register, which then either goes straight to the bank (symbol 0, or the same
// word again at prg_count 1) or is added to the word read back.
module ifc_ingest (
  input  logic         clk,
  input  logic         mac_clk,
  input  logic         rst_n,

  input  logic         port_valid,
  input  logic [95:0]  port_data,
  input  logic [3:0]   port_symbol,
  input  logic         port_last,
  input  logic         port_start,
  input  logic         ready_hold,
  output logic         res_tready,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [95:0]  beat_data,
  output logic [3:0]   beat_symbol,
  output logic         beat_last,
  output logic         beat_start,
  output logic         buffer_empty,

  input  logic         acc_valid,
  output logic         acc_ready,
  input  logic [95:0]  acc_data,
  input  logic [3:0]   acc_symbol,
  input  logic [7:0]   acc_prg,
  input  logic         acc_first,
  input  logic         acc_last,

  input  logic [7:0]   slot_prg_count,
  input  logic         discard,

  output logic         bank_req_valid,
  input  logic         bank_req_ready,
  output logic         bank_req_write,
  output logic [7:0]   bank_req_addr,
  output logic [2:0]   bank_req_mask,
  output logic [383:0] bank_req_wdata,
  input  logic         bank_rsp_valid,
  input  logic [383:0] bank_rsp_data,

  output logic         cov_done,
  output logic         busy
);

  localparam int TERM_WIDTH = 25;
  localparam int SUM_WIDTH  = 30;

  typedef enum logic [1:0] {
    UPDATE_IDLE  = 2'd0,
    UPDATE_READ  = 2'd1,
    UPDATE_WAIT  = 2'd2,
    UPDATE_WRITE = 2'd3
  } update_t;

  ifc_ingest_buffer u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_valid (port_valid),
    .port_data  (port_data),
    .port_symbol(port_symbol),
    .port_last  (port_last),
    .port_start (port_start),
    .ready_hold (ready_hold),
    .res_tready (res_tready),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_symbol(beat_symbol),
    .beat_last  (beat_last),
    .beat_start (beat_start),
    .empty      (buffer_empty)
  );

  // Vector register, one vector per four cycles
  logic        vector_busy;
  logic [1:0]  phase;
  logic [95:0] vector;
  logic        vector_first;
  logic        vector_last;
  logic [3:0]  vector_symbol;
  logic [7:0]  vector_prg;
  update_t     update_state;
  logic        accept;

  assign acc_ready = (!vector_busy || phase == 2'd3)
                  && !(acc_last && update_state != UPDATE_IDLE);
  assign accept = acc_valid && acc_ready;

  always_ff @(posedge mac_clk) begin
    if (!rst_n) begin
      vector_busy <= 1'b0;
      phase       <= 2'd0;
    end else if (discard) begin
      vector_busy <= 1'b0;
      phase       <= 2'd0;
    end else if (accept) begin
      vector_busy <= 1'b1;
      phase       <= 2'd0;
    end else if (vector_busy) begin
      vector_busy <= phase != 2'd3;
      phase       <= phase + 2'd1;
    end
  end

  always_ff @(posedge mac_clk) begin
    if (accept) begin
      vector        <= acc_data;
      vector_first  <= acc_first;
      vector_last   <= acc_last;
      vector_symbol <= acc_symbol;
      vector_prg    <= acc_prg;
    end
  end

  // Operand select
  // Lane q of phase p forms term 4p+q from two products. Phase 0 gives the four
  // diagonal terms, phases 1 to 3 the real and imaginary parts of two pairs each.
  logic signed [11:0] antenna_i [4];
  logic signed [11:0] antenna_q [4];
  logic [1:0]         lane_a [4];
  logic [1:0]         lane_b [4];
  logic               lane_imag [4];

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    assign antenna_i[a] = vector[24*a +: 12];
    assign antenna_q[a] = vector[24*a+12 +: 12];
  end

  always_comb begin
    case (phase)
      2'd0: begin
        lane_a = '{2'd0, 2'd1, 2'd2, 2'd3};
        lane_b = '{2'd0, 2'd1, 2'd2, 2'd3};
      end
      2'd1: begin
        lane_a = '{2'd0, 2'd0, 2'd0, 2'd0};
        lane_b = '{2'd1, 2'd1, 2'd2, 2'd2};
      end
      2'd2: begin
        lane_a = '{2'd0, 2'd0, 2'd1, 2'd1};
        lane_b = '{2'd3, 2'd3, 2'd2, 2'd2};
      end
      default: begin
        lane_a = '{2'd1, 2'd1, 2'd2, 2'd2};
        lane_b = '{2'd3, 2'd3, 2'd3, 2'd3};
      end
    endcase
    for (int q = 0; q < 4; q++) begin
      lane_imag[q] = phase != 2'd0 && q[0];
    end
  end

  // Real lane: I_a*I_b + Q_a*Q_b. Imaginary lane: Q_a*I_b - I_a*Q_b.
  logic signed [11:0] left [8];
  logic signed [11:0] right [8];
  logic               operand_valid;
  logic [1:0]         operand_phase;
  logic               operand_first;
  logic               operand_last;

  always_ff @(posedge mac_clk) begin
    if (vector_busy) begin
      for (int q = 0; q < 4; q++) begin
        left[2*q]    <= lane_imag[q] ? antenna_q[lane_a[q]] : antenna_i[lane_a[q]];
        right[2*q]   <= antenna_i[lane_b[q]];
        left[2*q+1]  <= lane_imag[q] ? antenna_i[lane_a[q]] : antenna_q[lane_a[q]];
        right[2*q+1] <= antenna_q[lane_b[q]];
      end
      operand_phase <= phase;
      operand_first <= vector_first;
      operand_last  <= vector_last;
    end
  end

  // Multipliers
  // Each lane's two products are reduced together and registered in carry-save
  // form, so the carry-propagate add waits for the pair-add stage.
  logic [TERM_WIDTH-1:0] product_save [4];
  logic [TERM_WIDTH-1:0] product_carry [4];
  logic                  product_valid;
  logic [1:0]            product_phase;
  logic                  product_first;
  logic                  product_last;

  always_ff @(posedge mac_clk) begin
    if (operand_valid) begin
      for (int q = 0; q < 4; q++) begin
        {product_save[q], product_carry[q]} <= pair_product(left[2*q], right[2*q],
                                                            left[2*q+1], right[2*q+1],
                                                            operand_phase != 2'd0 && q[0]);
      end
      product_phase <= operand_phase;
      product_first <= operand_first;
      product_last  <= operand_last;
    end
  end

  // Pair add
  logic signed [24:0] term [4];
  logic               term_valid;
  logic [1:0]         term_phase;
  logic               term_last;

  always_ff @(posedge mac_clk) begin
    if (product_valid) begin
      for (int q = 0; q < 4; q++) begin
        term[q] <= 25'(prefix_add(SUM_WIDTH'(product_save[q]), SUM_WIDTH'(product_carry[q])));
      end
      term_phase <= product_phase;
      term_last  <= product_last;
    end
  end

  always_ff @(posedge mac_clk) begin
    if (!rst_n || discard) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      term_valid    <= 1'b0;
    end else begin
      operand_valid <= vector_busy;
      product_valid <= operand_valid;
      term_valid    <= product_valid;
    end
  end

  // Per-PRG sums
  // The phase decode is registered beside the terms, with the first vector's
  // zero folded in, so the sum adders see a plain AND-OR in front.
  // The two copies of the keep flags are kept apart for fanout, one per lane pair.
  logic signed [SUM_WIDTH-1:0] sum [16];
  (* keep *) logic [3:0]       keep_low;
  (* keep *) logic [3:0]       keep_high;
  logic [SUM_WIDTH-1:0]        sum_base [4];

  always_ff @(posedge mac_clk) begin
    if (product_valid) begin
      for (int p = 0; p < 4; p++) begin
        keep_low[p]  <= product_phase == 2'(p) && !product_first;
        keep_high[p] <= product_phase == 2'(p) && !product_first;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      sum_base[q] = '0;
      for (int p = 0; p < 4; p++) begin
        if (q < 2 ? keep_low[p] : keep_high[p]) begin
          sum_base[q] = sum_base[q] | sum[4*p+q];
        end
      end
    end
  end

  always_ff @(posedge mac_clk) begin
    for (int p = 0; p < 4; p++) begin
      if (term_valid && term_phase == 2'(p)) begin
        for (int q = 0; q < 4; q++) begin
          sum[4*p+q] <= prefix_add(sum_base[q], SUM_WIDTH'(term[q]));
        end
      end
    end
  end

  // Capture
  // The sums are complete for one cycle after the last phase, before the next
  // vector's phase 0 overwrites the first four. The update decisions are
  // registered with capture, so slot_prg_count is sampled a cycle early. It
  // changes only with a slot's first beat, and no capture is pending then.
  logic       capture;
  logic       capture_next;
  logic       capture_fresh;
  logic       capture_direct;
  logic       forward_next;
  logic [3:0] capture_symbol;
  logic [7:0] capture_prg;

  assign capture_next = term_valid && term_phase == 2'd3 && term_last;
  assign forward_next = capture_symbol != 4'd0 && slot_prg_count == 8'd1;

  always_ff @(posedge mac_clk) begin
    if (!rst_n || discard) begin
      capture        <= 1'b0;
      capture_fresh  <= 1'b0;
      capture_direct <= 1'b0;
    end else begin
      capture        <= capture_next;
      capture_fresh  <= capture_next && !forward_next;
      capture_direct <= capture_next && (capture_symbol == 4'd0 || forward_next);
    end
  end

  // The last vector's symbol and PRG are taken as it enters the multipliers.
  // The next last vector is at least twelve vectors behind, long after capture.
  always_ff @(posedge mac_clk) begin
    if (vector_busy && phase == 2'd3 && vector_last) begin
      capture_symbol <= vector_symbol;
      capture_prg    <= vector_prg;
    end
  end

  // Word update
  logic signed [23:0] hold [16];
  logic [3:0]         update_symbol;
  logic [7:0]         update_prg;
  logic               rsp_add;
  logic [23:0]        hold_base [16];
  logic [23:0]        hold_addend [16];

  assign rsp_add = update_state == UPDATE_WAIT && bank_rsp_valid;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      hold_base[k]   = capture_fresh ? 24'd0 : hold[k];
      hold_addend[k] = capture ? 24'(sum[k] >>> 7) : bank_rsp_data[24*k +: 24];
    end
  end

  always_ff @(posedge mac_clk) begin
    if (capture || rsp_add) begin
      for (int k = 0; k < 16; k++) begin
        hold[k] <= 24'(prefix_add(SUM_WIDTH'(hold_base[k]), SUM_WIDTH'(hold_addend[k])));
      end
    end
  end

  always_ff @(posedge mac_clk) begin
    if (capture) begin
      update_symbol <= capture_symbol;
      update_prg    <= capture_prg;
    end
  end

  always_ff @(posedge mac_clk) begin
    if (!rst_n || discard) begin
      update_state <= UPDATE_IDLE;
      cov_done     <= 1'b0;
    end else begin
      cov_done <= 1'b0;
      case (update_state)
        UPDATE_IDLE: begin
          if (capture_direct) begin
            update_state <= UPDATE_WRITE;
          end else if (capture) begin
            update_state <= UPDATE_READ;
          end
        end
        UPDATE_READ: begin
          if (bank_req_ready) begin
            update_state <= UPDATE_WAIT;
          end
        end
        UPDATE_WAIT: begin
          if (bank_rsp_valid) begin
            update_state <= UPDATE_WRITE;
          end
        end
        default: begin
          if (bank_req_ready) begin
            update_state <= UPDATE_IDLE;
            cov_done     <= update_symbol == 4'd3;
          end
        end
      endcase
    end
  end

  // Bank request
  assign bank_req_valid = update_state == UPDATE_READ || update_state == UPDATE_WRITE;
  assign bank_req_write = update_state == UPDATE_WRITE;
  assign bank_req_addr  = update_prg;
  assign bank_req_mask  = 3'b111;

  for (genvar k = 0; k < 16; k++) begin : g_wdata
    assign bank_req_wdata[24*k +: 24] = hold[k];
  end

  assign busy = vector_busy || operand_valid || product_valid || term_valid || capture || update_state != UPDATE_IDLE || cov_done;


  // Arithmetic helpers
  function automatic logic [2*TERM_WIDTH-1:0] carry_save(input logic [TERM_WIDTH-1:0] a,
                                                         input logic [TERM_WIDTH-1:0] b,
                                                         input logic [TERM_WIDTH-1:0] c,
                                                         input logic carry_in);
    logic [TERM_WIDTH-1:0] save;
    logic [TERM_WIDTH-1:0] carry;
    save  = a ^ b ^ c;
    carry = {(a[TERM_WIDTH-2:0] & b[TERM_WIDTH-2:0]) | (a[TERM_WIDTH-2:0] & c[TERM_WIDTH-2:0])
             | (b[TERM_WIDTH-2:0] & c[TERM_WIDTH-2:0]), carry_in};
    carry_save = {save, carry};
  endfunction

  // Signed 12x12 product as a save and carry pair, modulo 2^TERM_WIDTH. The rows
  // are Baugh-Wooley, and their sign corrections make up the constant row.
  function automatic logic [2*TERM_WIDTH-1:0] product_rows(input logic [11:0] a,
                                                           input logic [11:0] b);
    logic [TERM_WIDTH-1:0] rows [13];
    logic [TERM_WIDTH-1:0] level1 [9];
    logic [TERM_WIDTH-1:0] level2 [6];
    logic [TERM_WIDTH-1:0] level3 [4];
    logic [TERM_WIDTH-1:0] level4 [3];
    for (int i = 0; i < 11; i++) begin
      rows[i] = TERM_WIDTH'({~(a[11] & b[i]), a[10:0] & {11{b[i]}}}) << i;
    end
    rows[11] = TERM_WIDTH'({a[11] & b[11], ~(a[10:0] & {11{b[11]}})}) << 11;
    rows[12] = {{(TERM_WIDTH-23){1'b1}}, 23'd4096};

    for (int g = 0; g < 4; g++) begin
      {level1[2*g], level1[2*g+1]} = carry_save(rows[3*g], rows[3*g+1], rows[3*g+2], 1'b0);
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      {level2[2*g], level2[2*g+1]} = carry_save(level1[3*g], level1[3*g+1], level1[3*g+2], 1'b0);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2*g], level3[2*g+1]} = carry_save(level2[3*g], level2[3*g+1], level2[3*g+2], 1'b0);
    end
    {level4[0], level4[1]} = carry_save(level3[0], level3[1], level3[2], 1'b0);
    level4[2] = level3[3];
    product_rows = carry_save(level4[0], level4[1], level4[2], 1'b0);
  endfunction

  // a0*b0 + a1*b1, or a0*b0 - a1*b1 with the second pair complemented and two
  // carries in
  function automatic logic [2*TERM_WIDTH-1:0] pair_product(input logic [11:0] a0,
                                                           input logic [11:0] b0,
                                                           input logic [11:0] a1,
                                                           input logic [11:0] b1,
                                                           input logic subtract);
    logic [TERM_WIDTH-1:0] save0;
    logic [TERM_WIDTH-1:0] carry0;
    logic [TERM_WIDTH-1:0] save1;
    logic [TERM_WIDTH-1:0] carry1;
    logic [TERM_WIDTH-1:0] partial_save;
    logic [TERM_WIDTH-1:0] partial_carry;
    {save0, carry0} = product_rows(a0, b0);
    {save1, carry1} = product_rows(a1, b1);
    save1  = save1 ^ {TERM_WIDTH{subtract}};
    carry1 = carry1 ^ {TERM_WIDTH{subtract}};
    {partial_save, partial_carry} = carry_save(save0, carry0, save1, subtract);
    pair_product = carry_save(partial_save, partial_carry, carry1, subtract);
  endfunction

  // Kogge-Stone, so no carry chain is longer than five levels
  function automatic logic [SUM_WIDTH-1:0] prefix_add(input logic [SUM_WIDTH-1:0] a,
                                                      input logic [SUM_WIDTH-1:0] b);
    logic [SUM_WIDTH-1:0] generate_bits;
    logic [SUM_WIDTH-1:0] propagate_bits;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < SUM_WIDTH; span = span * 2) begin
      for (int i = SUM_WIDTH - 1; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    prefix_add = a ^ b ^ {generate_bits[SUM_WIDTH-2:0], 1'b0};
  endfunction

endmodule
