// Hypothesis scoring of the projection. Each of the 16 pairs (m, n) takes two
// cycles on one datapath, P and then G, which forms the quadratic forms of
// both layers and the two parts of their cross form. The better layer of
// each pair goes to the rank-1 maximum, and the four values of each matrix,
// cut with one shift, give u and v of the pair on a column for the rank-2
// maximum, one compare serving both maxima on alternate cycles. The rank rule
// then forms d of the best pair on the same column, and its noise test weighs
// the pair against the covariance trace with the same column, cut lane and
// shifted compare.
module ifc_proj_score (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             start,
  input  logic [4:0]       rank2_threshold,
  input  logic [24:0]      r_trace,

  input  logic [3:0][39:0] p_diag,
  input  logic [5:0][39:0] p_re,
  input  logic [5:0][39:0] p_im,
  input  logic [3:0][40:0] p_fs,
  input  logic [3:0][40:0] p_fd,
  input  logic [3:0]       p_xs,
  input  logic [3:0]       p_xd,
  input  logic [3:0][26:0] g_diag,
  input  logic [5:0][26:0] g_re,
  input  logic [5:0][26:0] g_im,
  input  logic [3:0][27:0] g_fs,
  input  logic [3:0][27:0] g_fd,
  input  logic [3:0]       g_xs,
  input  logic [3:0]       g_xd,

  output logic             reading,
  output logic             done,
  output logic [5:0]       win_index
);

  localparam int TERM = 41;
  localparam int FORM = 45;
  localparam int PAIR_SLOT[6] = '{0, -1, 1, 2, -1, 3};
  localparam int FLIP_SLOT[6] = '{0, 1, -1, -1, 2, 3};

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

  // Four diagonal entries in one carry-save step and a prefix adder, as
  // d0 + d1 + d2 + d3 or, with difference, d0 - d1 - d2 + d3
  function automatic logic [63:0] diagonal_sum(input logic [3:0][63:0] entry,
                                               input logic difference);
    logic [63:0] middle_a;
    logic [63:0] middle_b;
    logic [63:0] majority;
    logic [63:0] first_sum;
    logic [63:0] first_carry;
    logic [63:0] last_sum;
    logic [63:0] last_carry;
    middle_a    = entry[1] ^ {64{difference}};
    middle_b    = entry[2] ^ {64{difference}};
    majority    = (entry[0] & middle_a) | (entry[0] & middle_b) | (middle_a & middle_b);
    first_sum   = entry[0] ^ middle_a ^ middle_b;
    first_carry = {majority[62:0], difference};
    last_sum    = first_sum ^ first_carry ^ entry[3];
    last_carry  = ((first_sum & first_carry) | (first_sum & entry[3]) | (first_carry & entry[3])) << 1;
    diagonal_sum = 64'(prefix_add(last_sum, last_carry, difference));
  endfunction

  // Four rows in two carry-save steps and a prefix adder
  function automatic logic [FORM-1:0] add_four(input logic [FORM-1:0] a, input logic [FORM-1:0] b,
                                               input logic [FORM-1:0] c, input logic [FORM-1:0] d);
    logic [FORM-1:0] first_sum;
    logic [FORM-1:0] first_carry;
    logic [FORM-1:0] last_sum;
    logic [FORM-1:0] last_carry;
    first_sum   = a ^ b ^ c;
    first_carry = ((a & b) | (a & c) | (b & c)) << 1;
    last_sum    = first_sum ^ first_carry ^ d;
    last_carry  = ((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1;
    add_four = FORM'(prefix_add(64'(last_sum), 64'(last_carry), 1'b0));
  endfunction

  typedef enum logic [2:0] {
    IDLE, SETUP, TRACE, ISSUE, FLUSH, RULE, DONE
  } state_t;

  state_t     state;
  logic [4:0] step;
  logic       last_compare;
  logic       rule_done;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= IDLE;
      step  <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          step <= 5'd0;
          if (start)
            state <= SETUP;
        end
        SETUP: begin
          state <= TRACE;
        end
        TRACE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          step <= step + 5'd1;
          if (step == 5'd31)
            state <= FLUSH;
        end
        FLUSH: begin
          if (last_compare)
            state <= RULE;
        end
        RULE: begin
          if (rule_done)
            state <= DONE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done    = (state == DONE);

  // trace in SETUP and diagonal difference in TRACE, on the same adders
  logic [63:0]        p_diagonal_sum;
  logic [63:0]        g_diagonal_sum;
  logic signed [41:0] p_trace;
  logic signed [41:0] p_difference;
  logic signed [28:0] g_trace;
  logic signed [28:0] g_difference;
  logic               tracing;

  always_ff @(posedge clk) begin
    tracing <= (state == SETUP);
  end

  always_comb begin
    logic [3:0][63:0] p_entry;
    logic [3:0][63:0] g_entry;
    for (int b = 0; b < 4; b++) begin
      p_entry[b] = 64'($signed(p_diag[b]));
      g_entry[b] = 64'($signed(g_diag[b]));
    end
    p_diagonal_sum = diagonal_sum(p_entry, tracing);
    g_diagonal_sum = diagonal_sum(g_entry, tracing);
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      p_trace <= 42'(p_diagonal_sum);
      g_trace <= 29'(g_diagonal_sum);
    end
    if (state == TRACE) begin
      p_difference <= 42'(p_diagonal_sum);
      g_difference <= 29'(g_diagonal_sum);
    end
  end

  // beam guard limit
  // A beam is left out when its gain's bit length is at most that of tr(G)
  // less 8, which on the cut exponent reads e_g <= L(tr G) - 20.
  logic signed [6:0] gain_limit;
  logic [1:0]        beam_kept;
  logic [5:0]        trace_room;

  always_ff @(posedge clk) begin
    if (state == TRACE) begin
      logic [5:0] trace_length;
      trace_length = 6'd0;
      for (int i = 0; i < 28; i++)
        if (g_trace[i])
          trace_length = 6'(i + 1);
      gain_limit <= 7'(trace_length) - 7'sd20;
    end
  end

  // max(L(tr G) - 10, 3) + 24 for the pair guard
  assign trace_room = (gain_limit > -7'sd7) ? 6'(gain_limit + 7'sd34) : 6'd27;

  // pair (m, n) of this cycle, P on even steps and G on odd ones
  logic       issue;
  logic [2:0] issue_m;
  logic       issue_n;
  logic       issue_g;

  assign issue   = (state == ISSUE);
  assign issue_m = step[4:2];
  assign issue_n = step[1];
  assign issue_g = step[0];

  // code of pair j for the first layer (m, n), the second layer adds 4 on pairs 0, 1, 4, 5
  function automatic logic [2:0] pair_code(input int j, input logic [2:0] m, input logic n);
    logic [2:0] n2;
    n2 = {1'b0, n, 1'b0};
    case (j)
      0, 5:    pair_code = m;
      1, 4:    pair_code = n2;
      2:       pair_code = n2 + m;
      default: pair_code = n2 - m;
    endcase
  endfunction

  // Re(rot(z, k)) as a value and a carry, using floor(-v) = ~floor(v) + exact.
  // Code k + 4 gives the inverted value with the carry returned here as flip.
  function automatic logic [TERM+1:0] select_term(
      input logic [2:0] code, input logic [TERM-1:0] x, input logic [TERM-1:0] y,
      input logic [TERM-1:0] fs, input logic [TERM-1:0] fd, input logic xs, input logic xd);
    case (code)
      3'd0:    select_term = {x, 1'b0, 1'b1};
      3'd1:    select_term = {fd, 1'b0, xd};
      3'd2:    select_term = {~y, 1'b1, 1'b0};
      3'd3:    select_term = {~fs, xs, 1'b0};
      3'd4:    select_term = {~x, 1'b1, 1'b0};
      3'd5:    select_term = {~fd, xd, 1'b0};
      3'd6:    select_term = {y, 1'b0, 1'b1};
      default: select_term = {fs, 1'b0, xs};
    endcase
  endfunction

  // stage 1: selected terms
  // The cross form needs Im(t) of pairs 0, 1, 4 and 5, which is Re(rot(z,
  // k - 2)). Pairs 0 and 1 are subtracted, so pair 0 takes code k + 2 and
  // uses -Re(rot(z, k - 2)) = value + 1 - flip. Pairs 1 and 4 have codes 0
  // and 2, whose terms are x or y, so only the odd pairs 0, 2, 3 and 5 are
  // registered here, in their slots, and stage 2 selects the others.
  logic                 s1_valid;
  logic [3:0]           s1_pair;
  logic                 s1_g;
  logic [3:0][TERM-1:0] s1_term;
  logic [5:0]           s1_carry;
  logic [3:0]           s1_flip;
  logic [1:0][TERM-1:0] s1_imaginary;
  logic [1:0]           s1_imaginary_carry;

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_pair <= step[4:1];
      s1_g    <= issue_g;
      for (int j = 0; j < 6; j++) begin
        logic [TERM-1:0] x;
        logic [TERM-1:0] y;
        logic [TERM-1:0] fs;
        logic [TERM-1:0] fd;
        logic            xs;
        logic            xd;
        logic [TERM+1:0] pick;
        logic [TERM+1:0] turned;
        x  = issue_g ? TERM'($signed(g_re[j])) : TERM'($signed(p_re[j]));
        y  = issue_g ? TERM'($signed(g_im[j])) : TERM'($signed(p_im[j]));
        fs = '0;
        fd = '0;
        xs = 1'b0;
        xd = 1'b0;
        if (PAIR_SLOT[j] >= 0) begin
          fs = issue_g ? TERM'($signed(g_fs[PAIR_SLOT[j]])) : p_fs[PAIR_SLOT[j]];
          fd = issue_g ? TERM'($signed(g_fd[PAIR_SLOT[j]])) : p_fd[PAIR_SLOT[j]];
          xs = issue_g ? g_xs[PAIR_SLOT[j]] : p_xs[PAIR_SLOT[j]];
          xd = issue_g ? g_xd[PAIR_SLOT[j]] : p_xd[PAIR_SLOT[j]];
        end
        pick = select_term(pair_code(j, issue_m, issue_n), x, y, fs, fd, xs, xd);
        if (PAIR_SLOT[j] >= 0)
          s1_term[PAIR_SLOT[j]] <= pick[TERM+1:2];
        s1_carry[j] <= pick[1];
        if (FLIP_SLOT[j] >= 0)
          s1_flip[FLIP_SLOT[j]] <= pick[0];
        case (j)
          0: begin
            turned = select_term(issue_m + 3'd2, x, y, fs, fd, xs, xd);
            s1_imaginary[0]       <= turned[TERM+1:2];
            s1_imaginary_carry[0] <= !turned[0];
          end
          5: begin
            turned = select_term(issue_m - 3'd2, x, y, fs, fd, xs, xd);
            s1_imaginary[1]       <= turned[TERM+1:2];
            s1_imaginary_carry[1] <= turned[1];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // stage 2: trace plus the doubled pairs 2 and 3 in carry-save form, the
  // sum of pairs 0, 1, 4 and 5 that the second layer negates, the counts of
  // carries and the cross form
  // The base carries a constant -8, and the first layer's count gets the 8
  // back, so that neither form needs a negative small row, whose sign would
  // fan out over every bit.
  // Re(c) = dA + 2 t03 - 2 t12 takes -t12 as ~value + 1 - carry, and the
  // carries of both terms go in at bits 0 and 1 of the carry row, which the
  // doubled terms leave free. Im(c) / 2 adds the four imaginary terms.
  localparam logic [FORM-1:0] MINUS_EIGHT = FORM'(-8);

  logic                   s2_valid;
  logic [3:0]             s2_pair;
  logic                   s2_g;
  logic [FORM-1:0]        s2_base_sum;
  logic [FORM-1:0]        s2_base_carry;
  logic signed [FORM-1:0] s2_flipped;
  logic [4:0]             s2_first_count;
  logic [3:0]             s2_second_count;
  logic signed [FORM-1:0] s2_cross_re;
  logic signed [FORM-1:0] s2_cross_im;

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      logic [FORM-1:0] t0;
      logic [FORM-1:0] t1;
      logic [FORM-1:0] t4;
      logic [FORM-1:0] t5;
      logic [FORM-1:0] save_sum;
      logic [FORM-1:0] save_carry;
      logic [FORM-1:0] last_sum;
      logic [FORM-1:0] last_carry;
      logic [FORM-1:0] trace;
      logic [FORM-1:0] t2;
      logic [FORM-1:0] t3;
      logic [FORM-1:0] base_majority;
      logic [FORM-1:0] base_sum;
      logic [FORM-1:0] base_carry;
      logic [FORM-1:0] difference;
      logic [FORM-1:0] kept;
      logic [FORM-1:0] dropped;
      logic [FORM-1:0] re_majority;
      logic [FORM-1:0] re_sum;
      logic [FORM-1:0] re_carry;
      logic [FORM-1:0] i0;
      logic [FORM-1:0] i1;
      logic [FORM-1:0] i2;
      logic [FORM-1:0] i3;
      logic [FORM-1:0] im_majority;
      logic [FORM-1:0] im_sum;
      logic [FORM-1:0] im_carry;
      logic [FORM-1:0] im_last_sum;
      logic [FORM-1:0] im_last_carry;
      logic [FORM-1:0] im_half;
      logic [TERM-1:0] pair1_x;
      logic [TERM-1:0] pair1_y;
      logic [TERM-1:0] pair4_x;
      logic [TERM-1:0] pair4_y;
      pair1_x = s1_g ? TERM'($signed(g_re[1])) : TERM'($signed(p_re[1]));
      pair1_y = s1_g ? TERM'($signed(g_im[1])) : TERM'($signed(p_im[1]));
      pair4_x = s1_g ? TERM'($signed(g_re[4])) : TERM'($signed(p_re[4]));
      pair4_y = s1_g ? TERM'($signed(g_im[4])) : TERM'($signed(p_im[4]));
      t0 = FORM'($signed(s1_term[0]));
      t1 = FORM'($signed(s1_pair[0] ? ~pair1_y : pair1_x));
      t4 = FORM'($signed(s1_pair[0] ? ~pair4_y : pair4_x));
      t5 = FORM'($signed(s1_term[3]));
      save_sum   = t0 ^ t5 ^ t1;
      save_carry = ((t0 & t5) | (t0 & t1) | (t5 & t1)) << 1;
      last_sum   = save_sum ^ save_carry ^ t4;
      last_carry = ((save_sum & save_carry) | (save_sum & t4) | (save_carry & t4)) << 1;
      s2_pair    <= s1_pair;
      s2_g       <= s1_g;
      trace         = s1_g ? FORM'(g_trace) : FORM'(p_trace);
      t2            = FORM'($signed(s1_term[1])) << 1;
      t3            = FORM'($signed(s1_term[2])) << 1;
      base_majority = (trace & t2) | (trace & t3) | (t2 & t3);
      base_sum      = trace ^ t2 ^ t3;
      base_carry    = {base_majority[FORM-2:1], s1_carry[2], 1'b0};
      s2_base_sum   <= base_sum ^ base_carry ^ MINUS_EIGHT;
      s2_base_carry <= ((base_sum & base_carry) | (base_sum & MINUS_EIGHT)
                        | (base_carry & MINUS_EIGHT)) << 1;
      s2_flipped <= FORM'(prefix_add(64'(last_sum), 64'(last_carry), 1'b0));
      s2_first_count  <= 5'(s1_carry[0]) + 5'(s1_carry[1]) + 5'(s1_carry[4]) + 5'(s1_carry[5])
                         + 5'(s1_carry[3]) + 5'd4;
      s2_second_count <= 4'(s1_flip[0]) + 4'(s1_flip[1]) + 4'(s1_flip[2]) + 4'(s1_flip[3])
                         + 4'(s1_carry[3]) + 4'd1;

      difference  = s1_g ? FORM'(g_difference) : FORM'(p_difference);
      kept        = t2;
      dropped     = ~FORM'($signed(s1_term[2])) << 1;
      re_majority = (difference & kept) | (difference & dropped) | (kept & dropped);
      re_sum      = difference ^ kept ^ dropped;
      re_carry    = {re_majority[FORM-2:1], s1_carry[2], !s1_carry[3]};
      s2_cross_re <= FORM'(prefix_add(64'(re_sum), 64'(re_carry), !s1_carry[3]));

      i0 = FORM'($signed(s1_imaginary[0]));
      i1 = FORM'($signed(s1_pair[0] ? ~pair1_x : ~pair1_y));
      i2 = FORM'($signed(s1_pair[0] ? pair4_x : pair4_y));
      i3 = FORM'($signed(s1_imaginary[1]));
      im_majority   = (i2 & i3) | (i2 & i0) | (i3 & i0);
      im_sum        = i2 ^ i3 ^ i0;
      im_carry      = {im_majority[FORM-2:0], s1_imaginary_carry[1]};
      im_last_sum   = im_sum ^ im_carry ^ i1;
      im_last_carry = (((im_sum & im_carry) | (im_sum & i1) | (im_carry & i1)) << 1)
                      | FORM'(s1_imaginary_carry[0]);
      im_half       = FORM'(prefix_add(64'(im_last_sum), 64'(im_last_carry), 1'b1));
      s2_cross_im <= im_half << 1;
    end
  end

  // stage 3: both quadratic forms, the base plus 2 flipped and the carries for
  // the first layer and the base plus 2 ~flipped and the flips for the second
  // Every value of this datapath stays within 45 bits: P entries are below
  // 2^39 in magnitude and their rotated parts below 2^39.5, so a form is
  // below 2^41 + 12 * 2^39.5 < 2^44, and each part of c below 2^43.
  logic                   s3_valid;
  logic [3:0]             s3_pair;
  logic                   s3_g;
  logic signed [FORM-1:0] s3_first;
  logic signed [FORM-1:0] s3_second;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_pair   <= s2_pair;
      s3_g      <= s2_g;
      s3_first  <= add_four(s2_base_sum, s2_base_carry, s2_flipped << 1, FORM'({s2_first_count, 1'b0}));
      s3_second <= add_four(s2_base_sum, s2_base_carry, ~s2_flipped << 1,
                            FORM'({s2_second_count, 1'b0}));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // Reading lasts one cycle past the last issue, since stage 2 takes the
  // terms of pairs 1 and 4 straight from P and G.
  assign reading = (state == SETUP) || (state == TRACE) || (state == ISSUE) || s1_valid;

  // cuts, the cross form a stage ahead of the quadratic forms
  logic                    cross_valid;
  logic [1:0][11:0]        cross_mantissa;
  logic [1:0][6:0]         cross_exponent;
  logic [1:0]              cross_negative;
  logic [1:0][5:0]         cross_length;
  logic                    cross_g;

  ifc_proj_cut #(
    .WIDTH    (FORM),
    .COUNT    (2),
    .TAG_WIDTH(1),
    .SIGNED   (1'b1)
  ) u_cross_cut (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (s2_valid),
    .gain      (1'b0),
    .value     ({s2_cross_im, s2_cross_re}),
    .in_tag    (s2_g),
    .out_valid (cross_valid),
    .mantissa  (cross_mantissa),
    .exponent  (cross_exponent),
    .negative  (cross_negative),
    .bit_length(cross_length),
    .out_tag   (cross_g)
  );

  logic             form_valid;
  logic [1:0][11:0] form_mantissa;
  logic [1:0][6:0]  form_exponent;
  logic [1:0][5:0]  form_length;
  logic             form_g;
  logic [3:0]       form_pair;

  ifc_proj_cut #(
    .WIDTH    (FORM),
    .COUNT    (2),
    .TAG_WIDTH(5)
  ) u_form_cut (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (s3_valid),
    .gain      (s3_g),
    .value     ({s3_second, s3_first}),
    .in_tag    ({s3_g, s3_pair}),
    .out_valid (form_valid),
    .mantissa  (form_mantissa),
    .exponent  (form_exponent),
    .negative  (),
    .bit_length(form_length),
    .out_tag   ({form_g, form_pair})
  );

  // shared shift of the four values of a matrix
  // With M the largest bit length of the four and 12, the shift is M - 12,
  // and each mantissa is shifted right by M less its own bit length, at most
  // 12. M is found while the forms are normalized, with the longer cross
  // value taken a cycle ahead. A negative value was cut as -v - 1, so its
  // result is inverted back, which gives v >>> shift exactly.
  logic             group_valid;
  logic             group_g;
  logic [5:0]       cross_longer;
  logic [5:0]       group_longest;
  logic [3:0][5:0]  group_length;
  logic [1:0][11:0] group_cross;
  logic [1:0]       group_negative;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      group_valid <= 1'b0;
    else
      group_valid <= cross_valid;
  end

  always_ff @(posedge clk) begin
    if (s3_valid)
      cross_longer <= (cross_length[0] > cross_length[1]) ? cross_length[0] : cross_length[1];
    if (cross_valid) begin
      logic [5:0] longer_form;
      logic [5:0] longer_rest;
      longer_form     = (form_length[0] > form_length[1]) ? form_length[0] : form_length[1];
      longer_rest     = (cross_longer > 6'd12) ? cross_longer : 6'd12;
      group_longest   <= (longer_form > longer_rest) ? longer_form : longer_rest;
      group_length[0] <= form_length[0];
      group_length[1] <= form_length[1];
      group_length[2] <= 6'(cross_exponent[0] + 7'd12);
      group_length[3] <= 6'(cross_exponent[1] + 7'd12);
      group_g         <= cross_g;
      group_cross     <= cross_mantissa;
      group_negative  <= cross_negative;
    end
  end

  // rank rule and best pair
  logic              rule_start;
  logic [20:0]       rule_step;
  logic [11:0]       trace_mantissa;
  logic signed [4:0] trace_exponent;
  logic [10:0]       noise_q;
  logic [11:0]       best_u;
  logic signed [6:0] best_u_exp;
  logic [11:0]       best_v;
  logic signed [6:0] best_v_exp;
  logic [3:0]        best_pair;
  logic [11:0]       best_n1;
  logic [11:0]       best_n2;
  logic signed [12:0] best_nr;
  logic signed [12:0] best_ni;
  logic signed [6:0] best_delta;
  logic [11:0]       pair_mantissa;

  // groups (n1, n2, nr, ni) of P and (g1, g2, gr, gi) of G
  logic [11:0]        pair_n1;
  logic [11:0]        pair_n2;
  logic signed [12:0] pair_nr;
  logic signed [12:0] pair_ni;
  logic [5:0]         p_shift;
  logic [5:0]         pair_span;
  logic [4:0]         pair_trace;
  logic [11:0]        pair_g1;
  logic [11:0]        pair_g2;
  logic signed [12:0] pair_gr;
  logic signed [12:0] pair_gi;
  logic signed [6:0]  pair_delta;
  logic [3:0]         pair_index;

  always_ff @(posedge clk) begin
    if (group_valid) begin
      logic [3:0][3:0] amount;
      logic [11:0]     first;
      logic [11:0]     second;
      logic [12:0]     real_part;
      logic [12:0]     imaginary_part;
      logic [5:0]      longer_gain;
      logic signed [7:0] room;
      for (int i = 0; i < 4; i++) begin
        logic [5:0] gap;
        gap       = group_longest - group_length[i];
        amount[i] = (gap > 6'd12) ? 4'd12 : 4'(gap);
      end
      first          = form_mantissa[0] >> amount[0];
      second         = form_mantissa[1] >> amount[1];
      real_part      = {1'b0, group_cross[0] >> amount[2]} ^ {13{group_negative[0]}};
      imaginary_part = {1'b0, group_cross[1] >> amount[3]} ^ {13{group_negative[1]}};
      // With M = sG + 12 and the longer gain's length before the shift, the
      // limit against tr(G) reads L(v) > trace_room + longer_gain - 2 M.
      longer_gain = (group_length[0] > group_length[1]) ? group_length[0] : group_length[1];
      room        = 8'(trace_room) + 8'(longer_gain) - 8'({group_longest, 1'b0});
      if (group_g) begin
        pair_span  <= {&beam_kept, 5'(amount[0]) + 5'(amount[1])};
        pair_trace <= (room < 0) ? 5'd0 : 5'(room);
        pair_g1    <= first;
        pair_g2    <= second;
        pair_gr    <= real_part;
        pair_gi    <= imaginary_part;
        pair_delta <= 7'(p_shift) - 7'(group_longest);
        pair_index <= form_pair;
      end else begin
        pair_n1 <= first;
        pair_n2 <= second;
        pair_nr <= real_part;
        pair_ni <= imaginary_part;
        p_shift <= group_longest;
      end
    end

    // In the rank rule the G group takes the best P group, so that v of it
    // is d, then (t', v'), (d', v'), (u', u') and the noise test's
    // (q, 2a - b) with q normalized, whose v is the product.
    if (rule_start) begin
      pair_g1 <= best_n1;
      pair_g2 <= best_n2;
      pair_gr <= best_nr;
      pair_gi <= best_ni;
    end
    if (rule_step[0]) begin
      pair_g1 <= trace_mantissa;
      pair_g2 <= best_v;
      pair_gr <= '0;
      pair_gi <= '0;
    end
    if (rule_step[4])
      pair_g1 <= pair_mantissa;
    if (rule_step[5]) begin
      pair_g1 <= best_u;
      pair_g2 <= best_u;
    end
    if (rule_step[7]) begin
      pair_g1 <= pair_mantissa;
      pair_g2 <= best_u - 12'(noise_q);
    end
  end

  // pair column
  // u = g2 n1 + g1 n2 - 2 (gr nr + gi ni) in the cycle after the G group and
  // v = g1 g2 - gr^2 - gi^2 in the next, so the G group stays the Booth
  // operand. The rank rule forms d, t' v', d' v', u'^2 and the noise test's
  // product as v of other groups.
  localparam logic [1:0] KIND_U    = 2'd0;
  localparam logic [1:0] KIND_V    = 2'd1;
  localparam logic [1:0] KIND_D    = 2'd2;
  localparam logic [1:0] KIND_RULE = 2'd3;

  logic              column_u;
  logic              column_v;
  logic              column_second;
  logic              column_enable;
  logic [1:0]        column_kind;
  logic [3:0][13:0]  column_a;
  logic [3:0][12:0]  column_b;
  logic [3:0]        column_negate;
  logic [1:0][27:0]  column_sum;
  logic [1:0][27:0]  column_carry;
  logic              column_done;
  logic [1:0]        column_done_kind;
  logic              product_valid;
  logic [1:0]        product_kind;
  logic [27:0]       product;


  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      column_u      <= 1'b0;
      column_v      <= 1'b0;
      column_done   <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      column_u      <= group_valid && group_g;
      column_v      <= column_u;
      column_done   <= column_enable;
      product_valid <= column_done;
    end
  end

  assign column_second = column_v || rule_step[0] || rule_step[1] || rule_step[5] || rule_step[6]
                         || rule_step[11];
  assign column_enable = column_u || column_second;

  always_comb begin
    column_a      = column_u ? {14'(pair_ni) << 1, 14'(pair_nr) << 1, 14'(pair_n2), 14'(pair_n1)}
                             : {14'(pair_gi), 14'(pair_gr), 14'd0, 14'(pair_g1)};
    column_b      = {13'(pair_gi), 13'(pair_gr), 13'(pair_g1), 13'(pair_g2)};
    column_negate = 4'b1100;
    column_kind   = column_u ? KIND_U : column_v ? KIND_V : rule_step[0] ? KIND_D : KIND_RULE;
  end

  // Each half of the column takes two terms, as the MAC's columns do, and
  // the halves meet in the adder stage.
  for (genvar h = 0; h < 2; h++) begin : g_pair_column
    ifc_proj_column #(
      .WIDTH_A(14),
      .WIDTH_B(13),
      .WIDTH  (28),
      .TERMS  (2)
    ) u_pair_column (
      .clk   (clk),
      .enable(column_enable),
      .a     (column_a[2*h +: 2]),
      .b     (column_b[2*h +: 2]),
      .negate(column_negate[2*h +: 2]),
      .sum   (column_sum[h]),
      .carry (column_carry[h])
    );
  end

  always_ff @(posedge clk) begin
    if (column_enable)
      column_done_kind <= column_kind;
    if (column_done) begin
      logic [27:0] half_sum;
      logic [27:0] half_carry;
      logic [27:0] last_sum;
      logic [27:0] last_carry;
      half_sum   = column_sum[0] ^ column_carry[0] ^ column_sum[1];
      half_carry = ((column_sum[0] & column_carry[0]) | (column_sum[0] & column_sum[1])
                    | (column_carry[0] & column_sum[1])) << 1;
      last_sum   = half_sum ^ half_carry ^ column_carry[1];
      last_carry = ((half_sum & half_carry) | (half_sum & column_carry[1])
                    | (half_carry & column_carry[1])) << 1;
      product      <= 28'(prefix_add(64'(last_sum), 64'(last_carry), 1'b0));
      product_kind <= column_done_kind;
    end
  end

  // cut of u, v and d, with u and d clamped to 0 and v to 1
  // The lane is free in SETUP, where it cuts the trace of R, and in the
  // rule's step 5, where it normalizes q of the noise test. Both go in as
  // d, whose tag no consumer reads.
  logic                    pair_cut_valid;
  logic signed [6:0]       pair_exponent;
  logic [1:0]              pair_kind;
  logic [5:0]              pair_length;
  logic                    side_feed;
  logic [27:0]             cut_value;

  assign side_feed = (state == SETUP) || rule_step[5];
  assign cut_value = (state == SETUP) ? 28'(r_trace) : rule_step[5] ? 28'(noise_q) : product;

  ifc_proj_cut #(
    .WIDTH    (28),
    .COUNT    (1),
    .TAG_WIDTH(2)
  ) u_pair_cut (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  ((product_valid && product_kind != KIND_RULE) || side_feed),
    .gain      (product_kind == KIND_V && !side_feed),
    .value     (cut_value),
    .in_tag    (side_feed ? KIND_D : product_kind),
    .out_valid (pair_cut_valid),
    .mantissa  (pair_mantissa),
    .exponent  (pair_exponent),
    .negative  (),
    .bit_length(pair_length),
    .out_tag   (pair_kind)
  );

  // trace of R, cut while the pairs are issued
  always_ff @(posedge clk) begin
    if (pair_cut_valid && pair_kind == KIND_D && state == ISSUE) begin
      trace_mantissa <= pair_mantissa;
      trace_exponent <= 5'(pair_exponent);
    end
  end

  // P group and pair index, carried along to be taken with the best pair
  localparam int CARRY = 61;

  logic [2:0][CARRY-1:0] carried;
  logic [1:0][4:0]       carried_limit;

  always_ff @(posedge clk) begin
    if (column_u) begin
      logic [4:0] span_limit;
      span_limit = (pair_span[4:0] > 5'd16) ? 5'd0 : 5'd16 - pair_span[4:0];
      carried[0] <= {pair_index, pair_delta, pair_n1, pair_n2, pair_nr, pair_ni};
      if (!pair_span[5])
        carried_limit[0] <= 5'd31;
      else
        carried_limit[0] <= (span_limit > pair_trace) ? span_limit : pair_trace;
    end
    if (product_valid && product_kind == KIND_U) begin
      carried[1]       <= carried[0];
      carried_limit[1] <= carried_limit[0];
    end
    if (pair_cut_valid && pair_kind == KIND_U)
      carried[2] <= carried[1];
  end

  // rank-2 candidates (u', v') with the exponent of u' taken as e_u + sP - sG
  // and that of v' as e_v, which leaves the score u' / v' as it is
  // A pair is left out, its u' taken as 0, when one of its beams is left
  // out or when L(v) is at most the larger of its two limits, 16 less the
  // shifts of g1 and g2 and the limit against tr(G), carried as one length
  // (31 for a left-out beam). v follows u by one cycle, so its length is in
  // the cut's first stage as u leaves it.
  logic [11:0]       held_u;
  logic signed [6:0] held_u_exp;
  logic              rank2_feed;
  logic              pair_kept;

  assign pair_kept = pair_length > 6'(carried_limit[1]);

  always_ff @(posedge clk) begin
    if (pair_cut_valid && pair_kind == KIND_U) begin
      held_u     <= pair_kept ? pair_mantissa : '0;
      held_u_exp <= pair_exponent + $signed(carried[1][CARRY-5 -: 7]);
    end
  end

  assign rank2_feed = pair_cut_valid && pair_kind == KIND_V;

  // layer choice of each pair
  // The first and second layers of a pair are compared by their cross
  // products on one column over two cycles, n2 g1 on the G cycle and n1 g2 on
  // the next, with the rules of the compare, and only the better layer goes
  // on to the rank-1 maximum. The column is 27 bits wide, so the carry-save
  // rows of both products can be added without a wrap.
  logic              first_feed;
  logic [1:0][11:0]  held_n;
  logic [1:0][6:0]   held_n_exp;
  logic [1:0][11:0]  layer_n;
  logic [1:0][6:0]   layer_n_exp;
  logic [1:0][11:0]  layer_g;
  logic [1:0][6:0]   layer_g_exp;
  logic [3:0]        layer_pair;
  logic [1:0]        layer_kept;
  logic              layer_second;
  logic              layer_decide;
  logic              layer_force;
  logic              layer_use_sign;
  logic              layer_shift_second;
  logic              layer_shift_first;
  logic              layer_lower;
  logic [26:0]       layer_sum;
  logic [26:0]       layer_carry;
  logic [26:0]       second_sum;
  logic [26:0]       second_carry;
  logic              winner_valid;
  logic [11:0]       winner_n;
  logic [6:0]        winner_n_exp;
  logic [11:0]       winner_g;
  logic [6:0]        winner_g_exp;
  logic [4:0]        winner_index;

  assign first_feed = form_valid && form_g;

  for (genvar i = 0; i < 2; i++) begin : g_beam_guard
    assign beam_kept[i] = $signed(form_exponent[i]) > gain_limit;
  end

  always_ff @(posedge clk) begin
    if (form_valid && !form_g) begin
      held_n     <= form_mantissa;
      held_n_exp <= form_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      layer_second <= 1'b0;
      layer_decide <= 1'b0;
      winner_valid <= 1'b0;
    end else begin
      layer_second <= first_feed;
      layer_decide <= layer_second;
      winner_valid <= layer_decide;
    end
  end

  // exponent gap and zero cases, with the second layer as the candidate
  // The second layer's index is the lower one exactly when m is 4 or more.
  always_ff @(posedge clk) begin
    if (first_feed) begin
      logic signed [8:0] gap;
      logic              first_zero;
      logic              second_zero;
      gap = 9'($signed(held_n_exp[1])) + 9'($signed(form_exponent[0]))
            - 9'($signed(held_n_exp[0])) - 9'($signed(form_exponent[1]));
      first_zero  = (held_n[0] == '0) || !beam_kept[0];
      second_zero = (held_n[1] == '0) || !beam_kept[1];
      layer_force        <= second_zero ? first_zero && form_pair[3] : first_zero || gap > 9'sd1;
      layer_use_sign     <= !second_zero && !first_zero && gap >= -9'sd1 && gap <= 9'sd1;
      layer_shift_second <= gap == 9'sd1;
      layer_shift_first  <= gap == -9'sd1;
      layer_lower        <= form_pair[3];
      layer_n            <= held_n;
      layer_n_exp        <= held_n_exp;
      layer_g            <= form_mantissa;
      layer_g_exp        <= form_exponent;
      layer_pair         <= form_pair;
      layer_kept         <= beam_kept;
    end
    if (layer_second) begin
      second_sum   <= layer_sum;
      second_carry <= layer_carry;
    end
  end

  ifc_proj_column #(
    .WIDTH_A(13),
    .WIDTH_B(13),
    .WIDTH  (27),
    .TERMS  (1)
  ) u_layer_column (
    .clk   (clk),
    .enable(first_feed || layer_second),
    .a     ({1'b0, first_feed ? held_n[1] : layer_n[0]}),
    .b     ({1'b0, first_feed ? form_mantissa[0] : layer_g[1]}),
    .negate(1'b0),
    .sum   (layer_sum),
    .carry (layer_carry)
  );

  // decision: n2 g1 - n1 g2 - 1 + lower, each side doubled by a gap of one,
  // is not negative when the second layer wins
  always_ff @(posedge clk) begin
    if (layer_decide) begin
      logic [26:0] win_sum;
      logic [26:0] win_carry;
      logic [26:0] lose_sum;
      logic [26:0] lose_carry;
      logic [26:0] first_row;
      logic [26:0] first_row_carry;
      logic [26:0] last_row;
      logic [26:0] last_row_carry;
      logic [27:0] total;
      logic        second_wins;
      win_sum         = layer_shift_second ? second_sum << 1 : second_sum;
      win_carry       = layer_shift_second ? second_carry << 1 : second_carry;
      lose_sum        = ~(layer_shift_first ? layer_sum << 1 : layer_sum);
      lose_carry      = ~(layer_shift_first ? layer_carry << 1 : layer_carry);
      first_row       = win_sum ^ win_carry ^ lose_sum;
      first_row_carry = (((win_sum & win_carry) | (win_sum & lose_sum) | (win_carry & lose_sum)) << 1)
                        | 27'(layer_lower);
      last_row        = first_row ^ first_row_carry ^ lose_carry;
      last_row_carry  = (((first_row & first_row_carry) | (first_row & lose_carry)
                          | (first_row_carry & lose_carry)) << 1) | 27'd1;
      total           = 28'(prefix_add(64'(last_row), 64'(last_row_carry), 1'b0));
      second_wins     = layer_force || (layer_use_sign && !total[26]);
      if (second_wins) begin
        winner_n     <= layer_kept[1] ? layer_n[1] : '0;
        winner_n_exp <= layer_n_exp[1];
        winner_g     <= layer_g[1];
        winner_g_exp <= layer_g_exp[1];
        winner_index <= {layer_pair[3:1] + 3'd4, 1'b1, layer_pair[0]};
      end else begin
        winner_n     <= layer_kept[0] ? layer_n[0] : '0;
        winner_n_exp <= layer_n_exp[0];
        winner_g     <= layer_g[0];
        winner_g_exp <= layer_g_exp[0];
        winner_index <= {layer_pair[3:1], 1'b0, layer_pair[0]};
      end
    end
  end

  // maxima
  // The rank-1 maximum takes a layer winner and the rank-2 maximum a pair
  // (u', v') on the other cycles, so one compare serves both and each
  // maximum is settled before its next candidate. Rank-2 keys are the pair
  // index k. The keys order like the indices, so ties still go to the lower
  // index.
  logic              rank1_valid;
  logic [11:0]       best_n;
  logic signed [6:0] best_n_exp;
  logic [11:0]       best_g;
  logic signed [6:0] best_g_exp;
  logic [4:0]        best_index;
  logic              rank2_valid;
  logic              out_rank2;

  logic              feed_valid;
  logic [11:0]       feed_n;
  logic [6:0]        feed_n_exp;
  logic [11:0]       feed_g;
  logic [6:0]        feed_g_exp;
  logic [4:0]        feed_index;
  logic              feed_best_valid;
  logic [11:0]       feed_best_n;
  logic [6:0]        feed_best_n_exp;
  logic [11:0]       feed_best_g;
  logic [6:0]        feed_best_g_exp;
  logic [4:0]        feed_best_index;

  assign feed_valid = winner_valid || rank2_feed;

  // the select is the register of the layer winner, to keep the compare's
  // exponent stage short
  always_comb begin
    if (!winner_valid) begin
      feed_n          = held_u;
      feed_n_exp      = held_u_exp;
      feed_g          = pair_mantissa;
      feed_g_exp      = pair_exponent;
      feed_index      = {1'b0, carried[2][CARRY-1 -: 4]};
      feed_best_valid = rank2_valid;
      feed_best_n     = best_u;
      feed_best_n_exp = best_u_exp;
      feed_best_g     = best_v;
      feed_best_g_exp = best_v_exp;
      feed_best_index = {1'b0, best_pair};
    end else begin
      feed_n          = winner_n;
      feed_n_exp      = winner_n_exp;
      feed_g          = winner_g;
      feed_g_exp      = winner_g_exp;
      feed_index      = winner_index;
      feed_best_valid = rank1_valid;
      feed_best_n     = best_n;
      feed_best_n_exp = best_n_exp;
      feed_best_g     = best_g;
      feed_best_g_exp = best_g_exp;
      feed_best_index = best_index;
    end
  end

  logic              compare_done;
  logic              compare_better;
  logic [11:0]       out_n;
  logic signed [6:0] out_n_exp;
  logic [11:0]       out_g;
  logic signed [6:0] out_g_exp;
  logic [4:0]        out_index;

  ifc_proj_compare #(
    .INDEX_WIDTH(5)
  ) u_compare (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (flush),
    .in_valid  (feed_valid),
    .cand_n    (feed_n),
    .cand_n_exp(feed_n_exp),
    .cand_g    (feed_g),
    .cand_g_exp(feed_g_exp),
    .cand_index(feed_index),
    .best_valid(feed_best_valid),
    .best_n    (feed_best_n),
    .best_n_exp(feed_best_n_exp),
    .best_g    (feed_best_g),
    .best_g_exp(feed_best_g_exp),
    .best_index(feed_best_index),
    .out_valid (compare_done),
    .better    (compare_better),
    .out_n     (out_n),
    .out_n_exp (out_n_exp),
    .out_g     (out_g),
    .out_g_exp (out_g_exp),
    .out_index (out_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      out_rank2 <= 1'b0;
    else
      out_rank2 <= rank2_feed;
  end

  // A finished compare always leaves a best, because a compare that finds
  // no best takes its candidate. The flag is set without the late outcome.
  always_ff @(posedge clk) begin
    if (!rst_n || flush || state == SETUP) begin
      rank1_valid <= 1'b0;
      rank2_valid <= 1'b0;
    end else if (compare_done) begin
      if (out_rank2)
        rank2_valid <= 1'b1;
      else
        rank1_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_done && compare_better && !out_rank2) begin
      best_n     <= out_n;
      best_n_exp <= out_n_exp;
      best_g     <= out_g;
      best_g_exp <= out_g_exp;
      best_index <= out_index;
    end
    if (compare_done && compare_better && out_rank2) begin
      best_u     <= out_n;
      best_u_exp <= out_n_exp;
      best_v     <= out_g;
      best_v_exp <= out_g_exp;
      best_pair  <= out_index[3:0];
      {best_delta, best_n1, best_n2, best_nr, best_ni} <= carried[2][CARRY-5:0];
    end
  end

  // the last pair leaves the compare and the pipeline is empty
  logic [3:0] rank2_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || state == SETUP)
      rank2_seen <= 4'd0;
    else if (compare_done && out_rank2)
      rank2_seen <= rank2_seen + 4'd1;
  end

  assign last_compare = compare_done && out_rank2 && (rank2_seen == 4'd15);

  // rank rule: 1024 d' v' > threshold u'^2
  // d of the best pair is formed on the pair column and cut as u and v are.
  // With u' and v' taken at e_u + sP - sG and e_v, d' is taken at
  // e_d + 2 (sP - sG), which scales both sides by the same power of two.
  // The threshold is shifted to put its leading one at bit 4, and u'^2 is
  // scaled by it one bit a cycle, from the top bit. Since every mantissa is
  // 0 or has its leading one at bit 11, x = d' v' then has it at bit 22 or 23
  // and y = u'^2 times the threshold at bit 26 to 28. So x 2^gap > y holds
  // for a gap of 7 or more, fails for 2 or less, and between them takes one
  // compare of x shifted by 3 to 6 against y.
  logic [23:0]       rule_left;
  logic [28:0]       rule_scaled;
  logic [2:0]        threshold_length;
  logic [4:0]        threshold_top;
  logic              threshold_bit;
  logic signed [8:0] rule_left_exp;
  logic signed [8:0] rule_right_exp;
  logic signed [9:0] rule_gap;
  logic              left_zero;
  logic              right_zero;
  logic              compare_greater;
  logic              rule_greater;

  assign rule_done  = rule_step[20];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      rule_start <= 1'b0;
      rule_step  <= 21'd0;
    end else begin
      rule_start <= (state == FLUSH) && last_compare;
      rule_step  <= {rule_step[19:0], rule_start};
    end
  end

  always_comb begin
    threshold_length = 3'd0;
    for (int i = 0; i < 5; i++)
      if (rank2_threshold[i])
        threshold_length = 3'(i + 1);
    threshold_top = 5'(rank2_threshold << (3'd5 - threshold_length));
  end

  assign threshold_bit = |(rule_step[12:8] & {threshold_top[0], threshold_top[1],
                                              threshold_top[2], threshold_top[3],
                                              threshold_top[4]});

  // noise test: 3a > 2b and 2^30 d' v' > (2a - b)(b - a)
  // a = u' 2^15 and b is t' v' cut to 12 bits. Below a the pair holds more
  // than the trace and the test passes, and from 1.5a on it fails, so only
  // b = a + q with 0 <= 2q < a' needs the product, where a' and q are taken
  // at a's exponent and b's exponent is at most one above it. Then
  // 2a - b = a' - q and b - a = q, and the compare is the rule's with y the
  // product of a' - q and q normalized, 2^21 to 2^24, scaled by 32 in six
  // steps on the rule's adder. Zero u' fails and zero t' passes. b is taken
  // in step 3, q in step 4 and the regions in step 5, one adder a step.
  logic signed [8:0] noise_base;
  logic [12:0]       noise_b;
  logic              noise_below;
  logic              noise_above;
  logic [13:0]       noise_excess;
  logic              noise_decided;
  logic              noise_pass;

  assign noise_q = noise_excess[10:0];

  always_ff @(posedge clk) begin
    if (rule_step[2])
      noise_base <= 9'(trace_exponent) + 9'(best_v_exp) - 9'(best_u_exp) - 9'sd4;
    if (rule_step[3]) begin
      logic [11:0]       b_mantissa;
      logic signed [8:0] b_gap;
      b_mantissa  = product[23] ? product[23:12] : product[22:11];
      b_gap       = noise_base + 9'(product[23]);
      noise_b     <= (b_gap == 9'sd1) ? {b_mantissa, 1'b0} : {1'b0, b_mantissa};
      noise_below <= trace_mantissa == '0 || b_gap < 9'sd0;
      noise_above <= b_gap > 9'sd1;
    end
    if (rule_step[4])
      noise_excess <= 14'(noise_b) - 14'(best_u);
    if (rule_step[5]) begin
      if (best_u == '0) begin
        noise_decided <= 1'b1;
        noise_pass    <= 1'b0;
      end else if (noise_below || (!noise_above && noise_excess[13])) begin
        noise_decided <= 1'b1;
        noise_pass    <= 1'b1;
      end else begin
        noise_decided <= noise_above || {noise_excess[12:0], 1'b0} >= 14'(best_u);
        noise_pass    <= 1'b0;
      end
    end
  end

  // The rule's compare runs in step 13 and the noise test's in step 19.
  // The noise test's y is 2^5 times its product, so its gap is
  // e_x - 2 e_a - e_q + 5 with e_q the exponent of q's cut.
  always_ff @(posedge clk) begin
    if (rule_step[4]) begin
      rule_left_exp  <= 9'(pair_exponent) + (9'(best_delta) <<< 1) + 9'(best_v_exp) + 9'sd10;
      rule_right_exp <= 9'(best_u_exp) <<< 1;
      left_zero      <= (pair_mantissa == '0);
      right_zero     <= (best_u == '0) || (rank2_threshold == '0);
    end
    if (rule_step[5])
      rule_gap <= 10'(rule_left_exp) - 10'(rule_right_exp) - 10'(threshold_length) + 10'sd5;
    if (rule_step[13]) begin
      rule_gap   <= 10'(rule_left_exp) - 10'(rule_right_exp) - 10'(pair_exponent) - 10'sd5;
      right_zero <= (pair_mantissa == '0);
    end
    if (rule_step[7])
      rule_left <= product[23:0];
    if (|rule_step[18:8])
      rule_scaled <= 29'(prefix_add((rule_step[8] || rule_step[13]) ? 64'd0 : 64'(rule_scaled) << 1,
                                    (threshold_bit || rule_step[13]) ? 64'(product[23:0]) : 64'd0,
                                    1'b0));
  end

  always_comb begin
    logic [29:0] shifted;
    logic [30:0] order;
    shifted = 30'(rule_left) << rule_gap[2:0];
    order   = 31'(prefix_add(64'(shifted), 64'({1'b1, ~rule_scaled}), 1'b0));
    if (left_zero)
      compare_greater = 1'b0;
    else if (right_zero || rule_gap >= 10'sd7)
      compare_greater = 1'b1;
    else if (rule_gap <= 10'sd2)
      compare_greater = 1'b0;
    else
      compare_greater = order[30];
  end

  always_ff @(posedge clk) begin
    if (rule_step[13])
      rule_greater <= compare_greater;
    if (rule_step[19])
      rule_greater <= rule_greater && (noise_decided ? noise_pass : compare_greater);
  end

  always_ff @(posedge clk) begin
    if (rule_step[20])
      win_index <= rule_greater ? {2'b10, best_pair} : {1'b0, best_index};
  end

endmodule
