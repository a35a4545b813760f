// Adder map for the kit's inverting adder cells (techmap -D FULL_ADDER=cell
// -D HALF_ADDER=cell). flow/adder_polarity.py retypes the adders that take
// inverted inputs to ifc_fa_inverted. A half adder among them (one input
// tied to 0) becomes the full adder with that input tied to 1.

// True inputs, inverted outputs
(* techmap_celltype = "$fa" *)
module adder_true_inputs (A, B, C, X, Y);
  parameter WIDTH = 1;
  parameter _TECHMAP_CONSTVAL_A_ = WIDTH'bx;
  parameter _TECHMAP_CONSTVAL_B_ = WIDTH'bx;
  parameter _TECHMAP_CONSTVAL_C_ = WIDTH'bx;

  (* force_downto *)
  input [WIDTH-1:0] A, B, C;
  (* force_downto *)
  output [WIDTH-1:0] X, Y;

  wire [WIDTH-1:0] carry_n;
  wire [WIDTH-1:0] sum_n;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit
      // An input tied to 0 leaves a half adder of the other two
      if (_TECHMAP_CONSTVAL_C_[i] === 1'b0) begin : half_ab
        `HALF_ADDER adder (.A(A[i]), .B(B[i]), .CON(carry_n[i]), .SN(sum_n[i]));
      end else if (_TECHMAP_CONSTVAL_B_[i] === 1'b0) begin : half_ac
        `HALF_ADDER adder (.A(A[i]), .B(C[i]), .CON(carry_n[i]), .SN(sum_n[i]));
      end else if (_TECHMAP_CONSTVAL_A_[i] === 1'b0) begin : half_bc
        `HALF_ADDER adder (.A(B[i]), .B(C[i]), .CON(carry_n[i]), .SN(sum_n[i]));
      end else begin : full
        `FULL_ADDER adder (.A(A[i]), .B(B[i]), .CI(C[i]), .CON(carry_n[i]), .SN(sum_n[i]));
      end
      assign X[i] = ~carry_n[i];
      assign Y[i] = ~sum_n[i];
    end
  endgenerate
endmodule

// Inverted inputs, true outputs
(* techmap_celltype = "ifc_fa_inverted" *)
module adder_inverted_inputs (A, B, C, X, Y);
  parameter WIDTH = 1;

  (* force_downto *)
  input [WIDTH-1:0] A, B, C;
  (* force_downto *)
  output [WIDTH-1:0] X, Y;

  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : bit
      `FULL_ADDER adder (.A(~A[i]), .B(~B[i]), .CI(~C[i]), .CON(X[i]), .SN(Y[i]));
    end
  endgenerate
endmodule
