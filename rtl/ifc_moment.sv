// Moment unit of symbols 4 to 13. Each vector runs down a fixed 16-stage pipeline:
// z = d^H y on four 12x12 multipliers over four cycles, |z|^2 and the mantissa cut,
// m4 on a shared two-stage 27x27 squarer, and the (A, E) accumulation of both
// moments. A PRG's moment word is read into the next-PRG registers ahead of its
// first vector and written back after its last one, except in symbol 13, where it
// goes to mom_ instead.
module ifc_moment (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [95:0]  vec_data,
  input  logic [3:0]   vec_symbol,
  input  logic [7:0]   vec_prg,
  input  logic         vec_first,
  input  logic         vec_last,
  input  logic         vec_half,
  input  logic         vec_final,
  input  logic [7:0]   vec_count,

  input  logic         slot_start,
  input  logic         discard,
  input  logic         slot_discard,
  input  logic         win_done,

  output logic         bank_req_valid,
  input  logic         bank_req_ready,
  output logic         bank_req_write,
  output logic [7:0]   bank_req_addr,
  output logic [2:0]   bank_req_mask,
  output logic [383:0] bank_req_wdata,
  input  logic         bank_rsp_valid,
  input  logic [255:0] bank_rsp_data,

  output logic         result_valid,
  output logic [111:0] result_data,
  output logic         busy
);

  typedef enum logic [1:0] {
    NEXT_EMPTY   = 2'd0,
    NEXT_LOADING = 2'd1,
    NEXT_READY   = 2'd2,
    NEXT_CLAIMED = 2'd3  // first vector taken, accumulators not yet switched
  } next_t;

  localparam int STAGES = 16;

  // Pipeline tokens
  // Stage s holds the vector taken s+1 edges ago. Resources are used at fixed
  // stages (the squarer at 5, 6 and 11, its operand register and final add one
  // stage either side), and
  // spacings of 1, 2, 3, 5 and 6 cycles would collide, so a vector is refused
  // while a token sits in stage 0, 1, 2, 4 or 5.
  logic [STAGES-1:0] token_valid;
  logic [13:0]       token_first;
  logic [STAGES-1:0] token_last;
  logic [STAGES-1:0] token_final;
  logic              accept;
  next_t             next_state;

  assign vec_ready = !(token_valid[0] || token_valid[1] || token_valid[2]
                       || token_valid[4] || token_valid[5])
                  && (!vec_first || next_state == NEXT_READY);
  assign accept = vec_valid && vec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[STAGES-2:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    token_first <= {token_first[12:0], vec_first};
    token_last  <= {token_last[STAGES-2:0], vec_last};
    token_final <= {token_final[STAGES-2:0], vec_final};
  end

  // Next PRG's moment word
  logic        target_valid;
  logic [3:0]  target_symbol;
  logic [7:0]  target_prg;
  logic        target_forward;
  logic [7:0]  win_count;
  logic        drain_busy;
  logic        preload;
  logic        read_request;
  logic        wb_pending;

  logic [95:0] next_d;
  logic [5:0]  next_index;
  logic        next_rank;
  logic [23:0] next_a2;
  logic [5:0]  next_e2;
  logic [23:0] next_a4;
  logic [6:0]  next_e4;
  logic [25:0] next_dnorm2;
  logic        next_forward;

  // The read of a word must follow the write-back of the PRG before, which may
  // be the same word or the one written just ahead of it.
  // discard ends a slot in its symbols 4 to 13 and clears everything here.
  // slot_discard is any discard. One in symbols 0 to 3 must leave the last PRG
  // of the slot before alone, but its preload state belongs to the discarded
  // slot: a word read or being read for it would otherwise start the next slot's
  // first PRG. A claimed word is always the slot before's.
  assign drain_busy = (|(token_valid[STAGES-2:0] & token_last[STAGES-2:0])) || wb_pending;
  assign preload = target_valid && next_state == NEXT_EMPTY && !drain_busy
                && (target_symbol != 4'd4 || win_count > target_prg);
  assign read_request = preload && !target_forward;

  always_ff @(posedge clk) begin
    if (!rst_n || slot_discard) begin
      win_count <= 8'd0;
    end else if (slot_start) begin
      win_count <= 8'd0;
    end else if (win_done) begin
      win_count <= win_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || slot_discard) begin
      target_valid <= 1'b0;
    end else if (slot_start) begin
      target_valid <= 1'b1;
    end else if (accept && vec_first) begin
      target_valid <= vec_prg + 8'd1 < vec_count || vec_symbol != 4'd13;
    end else if (preload && (target_forward || (bank_req_ready && !wb_pending))) begin
      target_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      target_symbol  <= 4'd4;
      target_prg     <= 8'd0;
      target_forward <= 1'b0;
    end else if (accept && vec_first) begin
      if (vec_prg + 8'd1 < vec_count) begin
        target_symbol  <= vec_symbol;
        target_prg     <= vec_prg + 8'd1;
        target_forward <= 1'b0;
      end else begin
        target_symbol  <= vec_symbol + 4'd1;
        target_prg     <= 8'd0;
        target_forward <= vec_count == 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || discard || (slot_discard && next_state != NEXT_CLAIMED)) begin
      next_state <= NEXT_EMPTY;
    end else begin
      case (next_state)
        NEXT_EMPTY: begin
          if (preload && target_forward) begin
            next_state <= NEXT_READY;
          end else if (read_request && bank_req_ready && !wb_pending) begin
            next_state <= NEXT_LOADING;
          end
        end
        NEXT_LOADING: begin
          if (bank_rsp_valid) begin
            next_state <= NEXT_READY;
          end
        end
        NEXT_READY: begin
          if (accept && vec_first) begin
            next_state <= NEXT_CLAIMED;
          end
        end
        default: begin
          if (token_valid[13] && token_first[13]) begin
            next_state <= NEXT_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (next_state == NEXT_EMPTY && preload) begin
      next_forward <= target_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (next_state == NEXT_LOADING && bank_rsp_valid) begin
      next_d      <= bank_rsp_data[95:0];
      next_index  <= bank_rsp_data[101:96];
      next_rank   <= bank_rsp_data[102];
      next_a2     <= bank_rsp_data[151:128];
      next_e2     <= bank_rsp_data[157:152];
      next_a4     <= bank_rsp_data[181:158];
      next_e4     <= bank_rsp_data[188:182];
      next_dnorm2 <= bank_rsp_data[214:189];
    end
  end

  // Context of the PRG in the z stages
  logic [95:0] direction;
  logic [3:0]  z_symbol;
  logic [7:0]  z_prg;
  logic        z_half;
  logic [7:0]  z_count;
  logic        z_forward;

  always_ff @(posedge clk) begin
    if (accept && vec_first) begin
      if (!next_forward) begin
        direction <= next_d;
      end
      z_symbol  <= vec_symbol;
      z_prg     <= vec_prg;
      z_half    <= vec_half;
      z_count   <= vec_count;
      z_forward <= next_forward;
    end
  end

  // z = d^H y, antenna by antenna
  // y and a working copy of d shift down by one antenna a cycle, so the
  // multipliers always take the low 24 bits and no antenna mux sits in front.
  logic [95:0]        vector;
  logic [95:0]        vector_d;
  logic               z_shift;
  logic signed [11:0] d_i;
  logic signed [11:0] d_q;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic signed [26:0] zr;
  logic signed [26:0] zi;

  assign z_shift = |token_valid[2:0];

  always_ff @(posedge clk) begin
    if (accept) begin
      vector   <= vec_data;
      vector_d <= (vec_first && !next_forward) ? next_d : direction;
    end else if (z_shift) begin
      vector   <= vector >> 24;
      vector_d <= vector_d >> 24;
    end
  end

  assign d_i = vector_d[11:0];
  assign d_q = vector_d[23:12];
  assign y_i = vector[11:0];
  assign y_q = vector[23:12];

  // Each antenna's real and imaginary pairs are registered in carry-save form.
  // Bit 26 of the real save and the two low carries of both pairs are the same
  // for every product. We leave them out of the registers and put the
  // constants back where the pairs are read, because such a register is
  // undefined until its first load and synthesis replaces it by the constant.
  logic [53:0] zr_product;
  logic [53:0] zi_product;
  logic [25:0] zr_product_save;
  logic [26:2] zr_product_carry;
  logic [26:0] zi_product_save;
  logic [26:2] zi_product_carry;

  assign zr_product = pair_product(d_i, y_i, d_q, y_q, 1'b0);
  assign zi_product = pair_product(d_i, y_q, d_q, y_i, 1'b1);

  always_ff @(posedge clk) begin
    if (|token_valid[3:0]) begin
      zr_product_save  <= zr_product[52:27];
      zr_product_carry <= zr_product[26:2];
      zi_product_save  <= zi_product[53:27];
      zi_product_carry <= zi_product[26:2];
    end
  end

  // Accumulate, carry-save then Kogge-Stone
  logic [26:0] zr_base;
  logic [26:0] zi_base;
  logic [26:0] zr_next;
  logic [26:0] zr_save;
  logic [26:0] zr_carry;
  logic [26:0] zi_save;
  logic [26:0] zi_carry;

  assign zr_base = token_valid[1] ? 27'd0 : zr;
  assign zi_base = token_valid[1] ? 27'd0 : zi;

  always_comb begin
    {zr_save, zr_carry} = narrow_pair(carry_save(52'(zr_base), 52'({1'b1, zr_product_save}),
                                                 52'({zr_product_carry, 2'b00}), 1'b0));
    {zi_save, zi_carry} = narrow_pair(carry_save(52'(zi_base), 52'(zi_product_save),
                                                 52'({zi_product_carry, 2'b11}), 1'b0));
  end

  assign zr_next = 27'(prefix_add(52'(zr_save), 52'(zr_carry)));

  always_ff @(posedge clk) begin
    if (|token_valid[4:1]) begin
      zr <= zr_next;
      zi <= 27'(prefix_add(52'(zi_save), 52'(zi_carry)));
    end
  end

  // Squarer, shared by zr^2, zi^2 and m2^2
  // The operand register is loaded one stage ahead (zr as it completes, then
  // zi, then m2 as it is cut), which keeps the operand mux and its fanout out of
  // the multiplier stage. The square is registered in carry-save form and
  // resolved in the next stage.
  logic signed [26:0] square_operand;
  logic [51:0]        square_save;
  logic [51:0]        square_carry;
  logic [51:0]        square;
  logic [51:0]        zr_square;
  logic [51:0]        p2;
  logic [5:0]         e2;
  logic [15:0]        m2;
  logic [15:0]        m2_next;

  always_ff @(posedge clk) begin
    if (token_valid[4] || token_valid[5] || token_valid[10]) begin
      if (token_valid[4]) begin
        square_operand <= zr_next;
      end else if (token_valid[5]) begin
        square_operand <= zi;
      end else begin
        square_operand <= 27'(m2_next);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[5] || token_valid[6] || token_valid[11]) begin
      {square_save, square_carry} <= square_rows(square_operand);
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[6] || token_valid[7] || token_valid[12]) begin
      square <= prefix_add(square_save, square_carry);
    end
    if (token_valid[7]) begin
      zr_square <= square;
    end
    if (token_valid[8]) begin
      p2 <= 52'(prefix_add(zr_square, square));
    end
  end

  // Mantissa cut of p2
  logic [5:0] p2_length;

  assign p2_length = bit_length(p2);
  assign m2_next   = 16'(p2 >> e2);

  always_ff @(posedge clk) begin
    if (token_valid[9]) begin
      e2 <= (p2_length > 6'd16) ? p2_length - 6'd16 : 6'd0;
    end
    if (token_valid[10]) begin
      m2 <= m2_next;
    end
  end

  // Accumulators
  logic [5:0]  ctx_index;
  logic        ctx_rank;
  logic [25:0] ctx_dnorm2;
  logic [3:0]  ctx_symbol;
  logic [7:0]  ctx_prg;
  logic        ctx_half;
  logic [7:0]  ctx_count;
  logic        fresh;
  logic [5:0]  m2_base_exponent;
  logic [6:0]  m4_base_exponent;
  logic [6:0]  m4_term_exponent;
  logic [23:0] a2;
  logic [5:0]  e2_sum;
  logic [23:0] a4;
  logic [6:0]  e4_sum;

  // Base selection and exponents a stage early
  // The exponents steer both aligners' shifters, so they are registered in stage
  // 12. The previous vector's add has landed by then, because vectors are at
  // least four cycles apart.
  always_ff @(posedge clk) begin
    if (token_valid[12]) begin
      fresh            <= token_first[12] && !z_forward;
      m2_base_exponent <= (token_first[12] && !z_forward) ? next_e2 : e2_sum;
      m4_base_exponent <= (token_first[12] && !z_forward) ? next_e4 : e4_sum;
      m4_term_exponent <= {e2, 1'b0} + 7'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[13] && token_first[13]) begin
      ctx_symbol <= z_symbol;
      ctx_prg    <= z_prg;
      ctx_half   <= z_half;
      ctx_count  <= z_count;
      if (!z_forward) begin
        ctx_index  <= next_index;
        ctx_rank   <= next_rank;
        ctx_dnorm2 <= next_dnorm2;
      end
    end
  end

  ifc_moment_acc #(
    .EXP_WIDTH(6)
  ) u_m2 (
    .clk          (clk),
    .align        (token_valid[13]),
    .base_mantissa(fresh ? next_a2 : a2),
    .base_exponent(m2_base_exponent),
    .term_mantissa(m2),
    .term_exponent(e2),
    .add          (token_valid[14]),
    .mantissa     (a2),
    .exponent     (e2_sum)
  );

  ifc_moment_acc #(
    .EXP_WIDTH(7)
  ) u_m4 (
    .clk          (clk),
    .align        (token_valid[13]),
    .base_mantissa(fresh ? next_a4 : a4),
    .base_exponent(m4_base_exponent),
    .term_mantissa(square[31:16]),
    .term_exponent(m4_term_exponent),
    .add          (token_valid[14]),
    .mantissa     (a4),
    .exponent     (e4_sum)
  );

  // Write-back and result
  // The write-back is granted at once because the moment unit has the bank's top
  // priority; the accumulators hold for three more cycles in any case.
  logic [86:0] moments;

  assign moments = {ctx_dnorm2, e4_sum, a4, e2_sum, a2};

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      wb_pending <= 1'b0;
    end else if (token_valid[14] && token_last[14] && ctx_symbol != 4'd13) begin
      wb_pending <= 1'b1;
    end else if (bank_req_ready) begin
      wb_pending <= 1'b0;
    end
  end

  assign bank_req_valid = wb_pending || read_request;
  assign bank_req_write = wb_pending;
  assign bank_req_addr  = wb_pending ? ctx_prg : target_prg;
  assign bank_req_mask  = wb_pending ? 3'b010 : 3'b011;
  assign bank_req_wdata = {128'd0, 41'd0, moments, 128'd0};

  assign result_valid = token_valid[15] && token_last[15] && ctx_symbol == 4'd13;
  assign result_data  = {token_final[15], ctx_count, ctx_prg, ctx_half, ctx_rank,
                         ctx_index, moments};

  assign busy = (|token_valid) || wb_pending || next_state == NEXT_LOADING || preload;

  // Arithmetic helpers
  function automatic logic [103:0] carry_save(input logic [51:0] a, input logic [51:0] b,
                                              input logic [51:0] c, input logic carry_in);
    logic [51:0] save;
    logic [51:0] carry;
    save  = a ^ b ^ c;
    carry = {(a[50:0] & b[50:0]) | (a[50:0] & c[50:0]) | (b[50:0] & c[50:0]), carry_in};
    carry_save = {save, carry};
  endfunction

  function automatic logic [53:0] narrow_pair(input logic [103:0] pair);
    narrow_pair = {27'(pair[103:52]), 27'(pair[51:0])};
  endfunction

  // Signed 12x12 product as a save and carry pair, modulo 2^27. The rows are
  // Baugh-Wooley, and their sign corrections make up the constant row.
  function automatic logic [103:0] product_rows(input logic [11:0] a, input logic [11:0] b);
    logic [51:0] rows [13];
    logic [51:0] level1 [9];
    logic [51:0] level2 [6];
    logic [51:0] level3 [4];
    logic [51:0] level4 [3];
    for (int i = 0; i < 11; i++) begin
      rows[i] = 52'({~(a[11] & b[i]), a[10:0] & {11{b[i]}}}) << i;
    end
    rows[11] = 52'({a[11] & b[11], ~(a[10:0] & {11{b[11]}})}) << 11;
    rows[12] = {{29{1'b1}}, 23'd4096};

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
  // carries in, as a 27-bit save and carry pair
  function automatic logic [53:0] pair_product(input logic [11:0] a0, input logic [11:0] b0,
                                               input logic [11:0] a1, input logic [11:0] b1,
                                               input logic subtract);
    logic [51:0] save0;
    logic [51:0] carry0;
    logic [51:0] save1;
    logic [51:0] carry1;
    logic [51:0] partial_save;
    logic [51:0] partial_carry;
    {save0, carry0} = product_rows(a0, b0);
    {save1, carry1} = product_rows(a1, b1);
    save1  = save1 ^ {52{subtract}};
    carry1 = carry1 ^ {52{subtract}};
    {partial_save, partial_carry} = carry_save(save0, carry0, save1, subtract);
    pair_product = narrow_pair(carry_save(partial_save, partial_carry, carry1, subtract));
  endfunction

  // Signed 27-bit square as a save and carry pair, modulo 2^52. The Baugh-Wooley
  // constant 2^27 - 2^53 leaves only bit 27 in 52 bits.
  function automatic logic [103:0] square_rows(input logic [26:0] a);
    logic [51:0] rows [28];
    logic [51:0] level1 [19];
    logic [51:0] level2 [13];
    logic [51:0] level3 [9];
    logic [51:0] level4 [6];
    logic [51:0] level5 [4];
    logic [51:0] level6 [3];
    for (int i = 0; i < 26; i++) begin
      rows[i] = 52'({~(a[26] & a[i]), a[25:0] & {26{a[i]}}}) << i;
    end
    rows[26] = 52'({a[26], ~(a[25:0] & {26{a[26]}})}) << 26;
    rows[27] = 52'd1 << 27;

    for (int g = 0; g < 9; g++) begin
      {level1[2*g], level1[2*g+1]} = carry_save(rows[3*g], rows[3*g+1], rows[3*g+2], 1'b0);
    end
    level1[18] = rows[27];
    for (int g = 0; g < 6; g++) begin
      {level2[2*g], level2[2*g+1]} = carry_save(level1[3*g], level1[3*g+1], level1[3*g+2], 1'b0);
    end
    level2[12] = level1[18];
    for (int g = 0; g < 4; g++) begin
      {level3[2*g], level3[2*g+1]} = carry_save(level2[3*g], level2[3*g+1], level2[3*g+2], 1'b0);
    end
    level3[8] = level2[12];
    for (int g = 0; g < 3; g++) begin
      {level4[2*g], level4[2*g+1]} = carry_save(level3[3*g], level3[3*g+1], level3[3*g+2], 1'b0);
    end
    for (int g = 0; g < 2; g++) begin
      {level5[2*g], level5[2*g+1]} = carry_save(level4[3*g], level4[3*g+1], level4[3*g+2], 1'b0);
    end
    {level6[0], level6[1]} = carry_save(level5[0], level5[1], level5[2], 1'b0);
    level6[2] = level5[3];
    square_rows = carry_save(level6[0], level6[1], level6[2], 1'b0);
  endfunction

  function automatic logic [51:0] prefix_add(input logic [51:0] a, input logic [51:0] b);
    logic [51:0] generate_bits;
    logic [51:0] propagate_bits;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < 52; span = span * 2) begin
      for (int i = 51; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    prefix_add = a ^ b ^ {generate_bits[50:0], 1'b0};
  endfunction

  function automatic logic [5:0] bit_length(input logic [51:0] value);
    logic [63:0] window;
    logic [5:0]  position;
    window   = {12'd0, value};
    position = 6'd0;
    if (window[63:32] != 32'd0) begin
      position[5]   = 1'b1;
      window[31:0]  = window[63:32];
    end
    if (window[31:16] != 16'd0) begin
      position[4]   = 1'b1;
      window[15:0]  = window[31:16];
    end
    if (window[15:8] != 8'd0) begin
      position[3]   = 1'b1;
      window[7:0]   = window[15:8];
    end
    if (window[7:4] != 4'd0) begin
      position[2]   = 1'b1;
      window[3:0]   = window[7:4];
    end
    if (window[3:2] != 2'd0) begin
      position[1]   = 1'b1;
      window[1:0]   = window[3:2];
    end
    if (window[1]) begin
      position[0]   = 1'b1;
    end
    bit_length = position + 6'(window[1:0] != 2'd0);
  endfunction

endmodule
