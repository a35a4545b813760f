// Direction of the winning hypothesis. The layer channels h1 and h2 are formed
// from H one antenna a cycle, after which H is released. For rank 2 a single
// real multiplier then forms |h2|^2 and h2^H h1 and, component by component,
// e = |h2|^2 h1 - (h2^H h1) h2, while a rank-1 winner takes e = h1. The scaled
// d and |d|^2 follow on the same multiplier, and the unit holds the result
// until the moment word is written. A rank-1 winner idles through the rank-2
// steps, so every PRG takes the same time and the writes keep the PRG pace.
module ifc_proj_direction (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         start,
  input  logic [383:0] h,
  input  logic [5:0]   index,
  output logic         idle,
  output logic         h_busy,

  output logic         write_valid,
  input  logic         write_ready,
  output logic [95:0]  direction,
  output logic [25:0]  dnorm2,
  output logic [5:0]   win_index
);

  localparam int H_WIDTH = 15;
  localparam int A_WIDTH = 31;
  localparam int E_WIDTH = 47;
  localparam int ACC_WIDTH = 48;

  // The last result of a pass is in place in the cycle after its wait, which
  // covers the select, operand, product and accumulate stages.
  localparam int DRAIN = 4;

  // Sklansky prefix adder, returning the carry out above the sum. Yosys maps a
  // plain + to a ripple carry chain, which is far too slow at these widths.
  function automatic logic [64:0] prefix_add(input logic [63:0] a, input logic [63:0] b,
                                             input logic carry_in);
    logic [64:0] generate_bits;
    logic [64:0] propagate_bits;
    logic [64:0] group_generate;
    logic [64:0] group_propagate;
    generate_bits   = {a & b, carry_in};
    propagate_bits  = {a ^ b, 1'b0};
    group_generate  = generate_bits;
    group_propagate = propagate_bits;
    for (int level = 0; level < 7; level++)
      for (int i = 0; i < 65; i++)
        if ((i >> level) % 2 == 1) begin
          group_generate[i]  = group_generate[i]
                               | (group_propagate[i] & group_generate[((i >> level) << level) - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[((i >> level) << level) - 1];
        end
    prefix_add = {group_generate[64], propagate_bits[64:1] ^ group_generate[63:0]};
  endfunction

  typedef enum logic [3:0] {
    IDLE, ROTATE, ROTATE_WAIT, CROSS, CROSS_WAIT, UNSCALED, UNSCALED_WAIT, MAGNITUDE,
    LENGTH, SHIFT, NORM, NORM_WAIT, WRITE
  } state_t;

  state_t     state;
  logic [4:0] step;
  logic       rank2;

  // phase codes of both layers
  // Each output's code for ports 1 to 3 is decoded at start into a one-hot
  // term source (x, d, y, s) and a negate flag, so no add or decode sits in
  // front of the term muxes of the layer sums. Port 0 has fixed terms.
  logic [3:1][2:0] code1;
  logic [3:1][2:0] code2;
  logic [3:0]      layer_source [4][1:3];
  logic            layer_negate [4][1:3];

  always_comb begin
    logic [2:0] beam;
    logic [1:0] phase;
    if (index[5]) begin
      beam  = index[3:1];
      phase = {1'b0, index[0]};
    end else begin
      beam  = index[4:2];
      phase = index[1:0];
    end
    code1[1] = beam;
    code1[2] = {phase, 1'b0};
    code1[3] = {phase, 1'b0} + beam;
    code2[1] = beam + 3'd4;
    code2[2] = {phase, 1'b0} + 3'd4;
    code2[3] = {phase, 1'b0} + beam;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      win_index <= index;
      rank2     <= index[5];
      for (int o = 0; o < 4; o++) begin
        for (int b = 1; b < 4; b++) begin
          logic [2:0] code;
          code = (o < 2) ? code1[b] : code2[b];
          if (o % 2 == 1)
            code = code + 3'd6;
          layer_source[o][b] <= 4'b0001 << code[1:0];
          layer_negate[o][b] <= code[2] ^ code[1];
        end
      end
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= IDLE;
      step  <= 5'd0;
    end else begin
      step <= step + 5'd1;
      case (state)
        IDLE: begin
          step <= 5'd0;
          if (start)
            state <= ROTATE;
        end
        ROTATE: begin
          if (step == 5'd3) begin
            state <= ROTATE_WAIT;
            step  <= 5'd0;
          end
        end
        ROTATE_WAIT: begin
          if (step == 5'd3) begin
            state <= CROSS;
            step  <= 5'd0;
          end
        end
        CROSS: begin
          if (step == 5'd23) begin
            state <= CROSS_WAIT;
            step  <= 5'd0;
          end
        end
        CROSS_WAIT: begin
          if (step == 5'(DRAIN - 1)) begin
            state <= UNSCALED;
            step  <= 5'd0;
          end
        end
        UNSCALED: begin
          if (step == 5'd23) begin
            state <= UNSCALED_WAIT;
            step  <= 5'd0;
          end
        end
        UNSCALED_WAIT: begin
          if (step == 5'(DRAIN - 1))
            state <= MAGNITUDE;
        end
        MAGNITUDE: begin
          state <= LENGTH;
        end
        LENGTH: begin
          state <= SHIFT;
        end
        SHIFT: begin
          state <= NORM;
          step  <= 5'd0;
        end
        NORM: begin
          if (step == 5'd7) begin
            state <= NORM_WAIT;
            step  <= 5'd0;
          end
        end
        NORM_WAIT: begin
          if (step == 5'(DRAIN - 1))
            state <= WRITE;
        end
        default: begin
          if (write_ready)
            state <= IDLE;
        end
      endcase
    end
  end

  assign idle        = (state == IDLE);
  assign h_busy      = (state == ROTATE) || (state == ROTATE_WAIT);
  assign write_valid = (state == WRITE);

  // layer channels, stage 1: sums and differences of one antenna's entries
  logic             rot1_valid;
  logic             rot2_valid;
  logic [1:0]       rot1_antenna;
  logic [1:0]       rot2_antenna;
  logic [3:0][12:0] rot1_sum;
  logic [3:0][12:0] rot1_diff;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      rot1_valid <= 1'b0;
      rot2_valid <= 1'b0;
    end else begin
      rot1_valid <= (state == ROTATE);
      rot2_valid <= rot1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ROTATE) begin
      rot1_antenna <= step[1:0];
      for (int b = 0; b < 4; b++) begin
        rot1_sum[b]  <= 13'($signed(h[96*b + 24*step[1:0] +: 12]))
                        + 13'($signed(h[96*b + 24*step[1:0] + 12 +: 12]));
        rot1_diff[b] <= 13'($signed(h[96*b + 24*step[1:0] +: 12]))
                        - 13'($signed(h[96*b + 24*step[1:0] + 12 +: 12]));
      end
    end
  end

  // stage 2: 181/256 products and their exactness, with the entries read
  // again from H, which is held until then
  function automatic logic [12:0] scale_181(input logic [12:0] value);
    logic [20:0] v;
    logic [20:0] s1;
    logic [20:0] c1;
    logic [20:0] s2;
    logic [20:0] c2;
    logic [20:0] s3;
    logic [20:0] c3;
    v  = 21'($signed(value));
    s1 = (v << 7) ^ (v << 5) ^ (v << 4);
    c1 = (((v << 7) & (v << 5)) | ((v << 7) & (v << 4)) | ((v << 5) & (v << 4))) << 1;
    s2 = s1 ^ c1 ^ (v << 2);
    c2 = ((s1 & c1) | (s1 & (v << 2)) | (c1 & (v << 2))) << 1;
    s3 = s2 ^ c2 ^ v;
    c3 = ((s2 & c2) | (s2 & v) | (c2 & v)) << 1;
    scale_181 = 13'(prefix_add(64'(s3), 64'(c3), 1'b0) >> 8);
  endfunction

  logic [3:0][11:0] rot2_x;
  logic [3:0][11:0] rot2_y;
  logic [3:0][12:0] rot2_fs;
  logic [3:0][12:0] rot2_fd;
  logic [3:0]       rot2_xs;
  logic [3:0]       rot2_xd;

  always_ff @(posedge clk) begin
    if (rot1_valid) begin
      rot2_antenna <= rot1_antenna;
      for (int b = 0; b < 4; b++) begin
        rot2_x[b]  <= h[96*b + 24*rot1_antenna +: 12];
        rot2_y[b]  <= h[96*b + 24*rot1_antenna + 12 +: 12];
        rot2_fs[b] <= scale_181(rot1_sum[b]);
        rot2_fd[b] <= scale_181(rot1_diff[b]);
        rot2_xs[b] <= (rot1_sum[b][7:0] == 8'd0);
        rot2_xd[b] <= (rot1_diff[b][7:0] == 8'd0);
      end
    end
  end

  // stage 3: Re(rot(z, k)) of every port as a value and a carry, using
  // floor(-v) = ~floor(v) + exact, summed over the ports. The imaginary part
  // is Re(rot(z, k - 2)).
  logic signed [H_WIDTH-1:0] h1 [4][2];
  logic signed [H_WIDTH-1:0] h2 [4][2];
  logic [3:0][H_WIDTH-1:0]   layer;

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      logic [3:0][H_WIDTH-1:0] term;
      logic [3:0]              carry;
      for (int b = 0; b < 4; b++) begin
        logic [H_WIDTH-1:0] ex;
        logic [H_WIDTH-1:0] ey;
        logic [H_WIDTH-1:0] es;
        logic [H_WIDTH-1:0] ed;
        logic [H_WIDTH-1:0] magnitude;
        logic [3:0]         source;
        logic               negative;
        logic               exact;
        ex = H_WIDTH'($signed(rot2_x[b]));
        ey = H_WIDTH'($signed(rot2_y[b]));
        es = H_WIDTH'($signed(rot2_fs[b]));
        ed = H_WIDTH'($signed(rot2_fd[b]));
        if (b == 0) begin
          source   = (o % 2 == 1) ? 4'b0100 : 4'b0001;
          negative = 1'b0;
        end else begin
          source   = layer_source[o][b];
          negative = layer_negate[o][b];
        end
        // codes 0 to 7 take x, d, -y, -s, -x, -d, y and s
        magnitude = ({H_WIDTH{source[0]}} & ex) | ({H_WIDTH{source[1]}} & ed)
                    | ({H_WIDTH{source[2]}} & ey) | ({H_WIDTH{source[3]}} & es);
        exact     = source[0] | source[2] | (source[1] & rot2_xd[b]) | (source[3] & rot2_xs[b]);
        term[b]   = negative ? ~magnitude : magnitude;
        carry[b]  = negative & exact;
      end
      begin
        logic [H_WIDTH-1:0] s1;
        logic [H_WIDTH-1:0] c1;
        logic [H_WIDTH-1:0] s2;
        logic [H_WIDTH-1:0] c2;
        logic [H_WIDTH-1:0] s3;
        logic [H_WIDTH-1:0] c3;
        // each port's carry goes into a free low bit of the carry-save tree
        s1 = term[0] ^ term[1] ^ term[2];
        c1 = (((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1)
             | H_WIDTH'(carry[0]);
        s2 = s1 ^ c1 ^ term[3];
        c2 = (((s1 & c1) | (s1 & term[3]) | (c1 & term[3])) << 1) | H_WIDTH'(carry[1]);
        s3 = s2 ^ c2 ^ H_WIDTH'(carry[2]);
        c3 = ((s2 & c2) | ((s2 | c2) & H_WIDTH'(carry[2]))) << 1;
        layer[o] = H_WIDTH'(prefix_add(64'(s3), 64'(c3), carry[3]));
      end
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_layer
    always_ff @(posedge clk) begin
      if (rot2_valid && rot2_antenna == 2'(a)) begin
        h1[a][0] <= layer[0];
        h1[a][1] <= layer[1];
        h2[a][0] <= layer[2];
        h2[a][1] <= layer[3];
      end
    end
  end

  // multiplier operands
  localparam logic [2:0] TARGET_NONE = 3'd0;
  localparam logic [2:0] TARGET_POWER = 3'd1;
  localparam logic [2:0] TARGET_INNER_RE = 3'd2;
  localparam logic [2:0] TARGET_INNER_IM = 3'd3;
  localparam logic [2:0] TARGET_UNSCALED = 3'd4;
  localparam logic [2:0] TARGET_NORM = 3'd5;

  logic signed [A_WIDTH-1:0] power2;
  logic signed [A_WIDTH-1:0] inner_re;
  logic signed [A_WIDTH-1:0] inner_im;
  logic signed [E_WIDTH-1:0] unscaled [4][2];
  logic signed [11:0]        scaled [4][2];

  // operand decode
  // The sources are decoded from the sequencer a cycle ahead of the operand
  // muxes into registered one-hot selects, which keeps the step counter and
  // the state decode off the wide mux paths.
  localparam int A_H2 = 0;
  localparam int A_POWER = 1;
  localparam int A_INNER_RE = 2;
  localparam int A_INNER_IM = 3;
  localparam int A_SCALED = 4;
  localparam int B_H2 = 0;
  localparam int B_H1 = 1;
  localparam int B_SCALED = 2;

  logic       issue;
  logic [4:0] next_a_source;
  logic [2:0] next_b_source;
  logic [1:0] next_antenna;
  logic       next_a_part;
  logic       next_b_part;
  logic       next_negate;
  logic       next_first;
  logic [2:0] next_target;
  logic [2:0] next_component;

  // The unscaled position is counted apart from the step, to avoid a divide
  // by three in front of the select registers.
  logic [2:0] component;
  logic [1:0] term;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || state != UNSCALED) begin
      component <= 3'd0;
      term      <= 2'd0;
    end else if (term == 2'd2) begin
      component <= component + 3'd1;
      term      <= 2'd0;
    end else begin
      term <= term + 2'd1;
    end
  end

  always_comb begin
    issue          = (rank2 && (state == CROSS || state == UNSCALED)) || (state == NORM);
    next_a_source  = '0;
    next_b_source  = '0;
    next_antenna   = step[2:1];
    next_a_part    = step[0];
    next_b_part    = step[0];
    next_negate    = 1'b0;
    next_first     = 1'b0;
    next_target    = TARGET_NONE;
    next_component = component;
    if (state == CROSS) begin
      // |h2|^2, then Re and Im of h2^H h1, eight products each
      next_first = (step[2:0] == 3'd0);
      if (step[2:0] == 3'd7)
        next_target = (step[4:3] == 2'd0) ? TARGET_POWER
                    : (step[4:3] == 2'd1) ? TARGET_INNER_RE : TARGET_INNER_IM;
      next_a_source[A_H2] = 1'b1;
      case (step[4:3])
        2'd0: begin
          next_b_source[B_H2] = 1'b1;
        end
        2'd1: begin
          next_b_source[B_H1] = 1'b1;
        end
        default: begin
          next_b_source[B_H1] = 1'b1;
          next_b_part         = !step[0];
          next_negate         = step[0];
        end
      endcase
    end else if (state == UNSCALED) begin
      // component c = 2a + p takes |h2|^2 h1 - Re/Im((inner_re + j inner_im) h2)
      next_antenna = component[2:1];
      next_a_part  = component[0];
      next_b_part  = component[0];
      next_first   = (term == 2'd0);
      if (term == 2'd2)
        next_target = TARGET_UNSCALED;
      case (term)
        2'd0: begin
          next_a_source[A_POWER] = 1'b1;
          next_b_source[B_H1]    = 1'b1;
        end
        2'd1: begin
          next_a_source[A_INNER_RE] = 1'b1;
          next_b_source[B_H2]       = 1'b1;
          next_negate               = 1'b1;
        end
        default: begin
          next_a_source[A_INNER_IM] = 1'b1;
          next_b_source[B_H2]       = 1'b1;
          next_b_part               = !component[0];
          next_negate               = component[0];
        end
      endcase
    end else if (state == NORM) begin
      next_a_source[A_SCALED] = 1'b1;
      next_b_source[B_SCALED] = 1'b1;
      next_first              = (step[2:0] == 3'd0);
      if (step[2:0] == 3'd7)
        next_target = TARGET_NORM;
    end
  end

  logic       select_valid;
  logic [4:0] select_a_source;
  logic [2:0] select_b_source;
  logic [1:0] select_antenna;
  logic       select_a_part;
  logic       select_b_part;
  logic       select_negate;
  logic       select_first;
  logic [2:0] select_target;
  logic [2:0] select_component;

  always_ff @(posedge clk) begin
    if (issue) begin
      select_a_source  <= next_a_source;
      select_b_source  <= next_b_source;
      select_antenna   <= next_antenna;
      select_a_part    <= next_a_part;
      select_b_part    <= next_b_part;
      select_negate    <= next_negate;
      select_first     <= next_first;
      select_target    <= next_target;
      select_component <= next_component;
    end
  end

  // operand muxes
  logic signed [A_WIDTH-1:0] operand_a;
  logic signed [H_WIDTH-1:0] operand_b;

  always_comb begin
    operand_a = '0;
    operand_b = '0;
    if (select_a_source[A_H2])
      operand_a = operand_a | A_WIDTH'(h2[select_antenna][select_a_part]);
    if (select_a_source[A_POWER])
      operand_a = operand_a | power2;
    if (select_a_source[A_INNER_RE])
      operand_a = operand_a | inner_re;
    if (select_a_source[A_INNER_IM])
      operand_a = operand_a | inner_im;
    if (select_a_source[A_SCALED])
      operand_a = operand_a | A_WIDTH'(scaled[select_antenna][select_a_part]);
    if (select_b_source[B_H2])
      operand_b = operand_b | h2[select_antenna][select_b_part];
    if (select_b_source[B_H1])
      operand_b = operand_b | h1[select_antenna][select_b_part];
    if (select_b_source[B_SCALED])
      operand_b = operand_b | H_WIDTH'(scaled[select_antenna][select_b_part]);
  end

  // registered operands
  logic                         op_valid;
  logic [0:0][A_WIDTH-1:0]      op_a;
  logic [0:0][H_WIDTH-1:0]      op_b;
  logic [0:0]                   op_negate;
  logic                         op_first;
  logic [2:0]                   op_target;
  logic [2:0]                   op_component;

  always_ff @(posedge clk) begin
    if (select_valid) begin
      op_a[0]      <= operand_a;
      op_b[0]      <= operand_b;
      op_negate[0] <= select_negate;
      op_first     <= select_first;
      op_target    <= select_target;
      op_component <= select_component;
    end
  end

  // products
  logic                 mul_valid;
  logic                 mul_first;
  logic [2:0]           mul_target;
  logic [2:0]           mul_component;
  logic [ACC_WIDTH-1:0] mul_sum;
  logic [ACC_WIDTH-1:0] mul_carry;

  ifc_proj_column #(
    .WIDTH_A(A_WIDTH),
    .WIDTH_B(H_WIDTH),
    .WIDTH  (ACC_WIDTH),
    .TERMS  (1)
  ) u_multiplier (
    .clk   (clk),
    .enable(op_valid),
    .a     (op_a),
    .b     (op_b),
    .negate(op_negate),
    .sum   (mul_sum),
    .carry (mul_carry)
  );

  always_ff @(posedge clk) begin
    if (op_valid) begin
      mul_first     <= op_first;
      mul_target    <= op_target;
      mul_component <= op_component;
    end
  end

  // accumulate
  logic                 acc_valid;
  logic [2:0]           acc_target;
  logic [2:0]           acc_component;
  logic [ACC_WIDTH-1:0] acc;
  logic [ACC_WIDTH-1:0] base;
  logic [ACC_WIDTH-1:0] save_sum;
  logic [ACC_WIDTH-1:0] save_carry;

  always_comb begin
    base       = mul_first ? '0 : acc;
    save_sum   = base ^ mul_sum ^ mul_carry;
    save_carry = ((base & mul_sum) | (base & mul_carry) | (mul_sum & mul_carry)) << 1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      select_valid <= 1'b0;
      op_valid     <= 1'b0;
      mul_valid    <= 1'b0;
      acc_valid    <= 1'b0;
    end else begin
      select_valid <= issue;
      op_valid     <= select_valid;
      mul_valid    <= op_valid;
      acc_valid    <= mul_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mul_valid) begin
      acc           <= ACC_WIDTH'(prefix_add(64'(save_sum), 64'(save_carry), 1'b0));
      acc_target    <= mul_target;
      acc_component <= mul_component;
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      case (acc_target)
        TARGET_POWER:    power2   <= acc[A_WIDTH-1:0];
        TARGET_INNER_RE: inner_re <= acc[A_WIDTH-1:0];
        TARGET_INNER_IM: inner_im <= acc[A_WIDTH-1:0];
        TARGET_NORM:     dnorm2   <= acc[25:0];
        default: begin
        end
      endcase
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_unscaled
    for (genvar p = 0; p < 2; p++) begin : g_part
      always_ff @(posedge clk) begin
        if (acc_valid && acc_target == TARGET_UNSCALED && acc_component == 3'(2 * a + p))
          unscaled[a][p] <= acc[E_WIDTH-1:0];
        else if (state == ROTATE_WAIT && step == 5'd3 && !rank2)
          unscaled[a][p] <= E_WIDTH'(p == 0 ? h1[a][0] : h1[a][1]);
      end
    end
  end

  // scaling to 12 bits: largest bit length over the components, a negative c counted as -c - 1
  logic [E_WIDTH-2:0] magnitude;
  logic [5:0]         shift;

  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) begin
      logic [E_WIDTH-2:0] bits;
      bits = '0;
      for (int a = 0; a < 4; a++)
        for (int p = 0; p < 2; p++)
          bits = bits | (unscaled[a][p][E_WIDTH-2:0] ^ {(E_WIDTH-1){unscaled[a][p][E_WIDTH-1]}});
      magnitude <= bits;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LENGTH) begin
      logic [5:0] length;
      length = 6'd0;
      for (int i = 0; i < E_WIDTH - 1; i++)
        if (magnitude[i])
          length = 6'(i + 1);
      shift <= (length > 6'd11) ? length - 6'd11 : 6'd0;
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_scaled
    for (genvar p = 0; p < 2; p++) begin : g_part
      always_ff @(posedge clk) begin
        if (state == SHIFT)
          scaled[a][p] <= 12'(unscaled[a][p] >>> shift);
      end
      assign direction[24*a + 12*p +: 12] = scaled[a][p];
    end
  end

endmodule
