// Block-floating accumulator (A, E) of one moment, align then add and normalize
module ifc_moment_acc #(
  parameter int EXP_WIDTH = 6
) (
  input  logic                 clk,

  input  logic                 align,
  input  logic [23:0]          base_mantissa,
  input  logic [EXP_WIDTH-1:0] base_exponent,
  input  logic [15:0]          term_mantissa,
  input  logic [EXP_WIDTH-1:0] term_exponent,

  input  logic                 add,
  output logic [23:0]          mantissa,
  output logic [EXP_WIDTH-1:0] exponent
);

  logic [23:0]          left;
  logic [23:0]          right;
  logic [EXP_WIDTH-1:0] aligned_exponent;
  logic [24:0]          total;

  logic [EXP_WIDTH:0]   base_lead;
  logic [EXP_WIDTH-1:0] term_lead;
  logic                 term_smaller;
  logic [23:0]          base_shifted;
  logic [23:0]          term_shifted;
  logic [23:0]          left_next;
  logic [23:0]          right_next;

  // Align
  // Both differences and both shifts are formed at once, and the compare only
  // picks between them, which keeps it off the shifter controls.
  assign base_lead    = {1'b0, base_exponent} - {1'b0, term_exponent};
  assign term_lead    = term_exponent - base_exponent;
  assign term_smaller = !base_lead[EXP_WIDTH];

  assign term_shifted = (base_lead[EXP_WIDTH-1:0] >= EXP_WIDTH'(16))
                        ? 24'd0 : 24'(term_mantissa >> base_lead[EXP_WIDTH-1:0]);
  assign base_shifted = (term_lead >= EXP_WIDTH'(24)) ? 24'd0 : base_mantissa >> term_lead;

  assign left_next  = term_smaller ? base_mantissa : base_shifted;
  assign right_next = term_smaller ? term_shifted : 24'(term_mantissa);

  always_ff @(posedge clk) begin
    if (align) begin
      left             <= left_next;
      right            <= right_next;
      aligned_exponent <= term_smaller ? base_exponent : term_exponent;
    end
  end

  // Add and normalize
  // Kogge-Stone, because the carry out steers the normalize mux
  always_comb begin
    logic [24:0] generate_bits;
    logic [24:0] propagate_bits;
    generate_bits  = {1'b0, left & right};
    propagate_bits = {1'b0, left ^ right};
    for (int span = 1; span < 25; span = span * 2) begin
      for (int i = 24; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    total = {1'b0, left ^ right} ^ {generate_bits[23:0], 1'b0};
  end

  always_ff @(posedge clk) begin
    if (add) begin
      if (total[24]) begin
        mantissa <= total[24:1];
        exponent <= aligned_exponent + EXP_WIDTH'(1);
      end else begin
        mantissa <= total[23:0];
        exponent <= aligned_exponent;
      end
    end
  end

endmodule
