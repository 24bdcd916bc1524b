// Leaf unit: the 16 candidate metrics of one path for a leaf of four bits.
// The first cycle evaluates the two-level f/g sub-tree for every prefix of
// earlier bits, in sign and magnitude, and adds the penalties of u0 and u1.
// The second cycle adds the path metric and the penalties of u2 and u3 along
// a tree of shared partial sums, then applies the saturation and frozen rules.
module leaf_unit
  import polar_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [4*LLR_W-1:0]     in_llr,
  input  logic [METRIC_W-1:0]    in_metric,
  input  logic [3:0]             in_info_mask,
  output logic                   out_valid,
  output logic [16*METRIC_W-1:0] out_metric,
  output logic [7:0]             out_first_u3
);

  localparam int MAGNITUDE_W = LLR_W - 1;
  localparam int PENALTY_W   = MAGNITUDE_W + 1;
  localparam int SUM_W       = METRIC_W + 1;

  typedef logic [MAGNITUDE_W-1:0] magnitude_t;

  typedef struct packed {
    logic       negative;
    magnitude_t magnitude;
  } llr_t;

  // Both f and g of a node come from one sum and one difference of the magnitudes
  typedef struct packed {
    logic       a_negative;
    logic       b_negative;
    logic       b_smaller;
    magnitude_t smaller;
    magnitude_t sum;
    magnitude_t difference;
  } pair_t;

  function automatic pair_t combine(llr_t a, llr_t b);
    pair_t                pair;
    logic [MAGNITUDE_W:0] sum;
    logic [MAGNITUDE_W:0] b_minus_a;
    sum             = {1'b0, a.magnitude} + {1'b0, b.magnitude};
    b_minus_a       = {1'b0, b.magnitude} - {1'b0, a.magnitude};
    pair.a_negative = a.negative;
    pair.b_negative = b.negative;
    pair.b_smaller  = b_minus_a[MAGNITUDE_W];
    pair.smaller    = pair.b_smaller ? b.magnitude : a.magnitude;
    pair.sum        = sum[MAGNITUDE_W] ? magnitude_t'(LLR_MAX) : sum[MAGNITUDE_W-1:0];
    pair.difference = pair.b_smaller ? a.magnitude - b.magnitude : b.magnitude - a.magnitude;
    return pair;
  endfunction

  function automatic llr_t llr_f(pair_t pair);
    return '{negative: pair.a_negative ^ pair.b_negative, magnitude: pair.smaller};
  endfunction

  // The sign of a is flipped when s is 1, so g is always a saturated sum
  function automatic llr_t llr_g(pair_t pair, logic s);
    logic a_negative;
    a_negative = pair.a_negative ^ s;
    if (a_negative == pair.b_negative)
      return '{negative: pair.b_negative, magnitude: pair.sum};
    return '{negative: pair.b_smaller ? a_negative : pair.b_negative, magnitude: pair.difference};
  endfunction

  // A bit that disagrees with the sign of its LLR costs the magnitude. A zero
  // magnitude costs nothing either way, so its sign bit needs no cleaning here.
  function automatic magnitude_t penalty(llr_t llr, logic u);
    return (u != llr.negative) ? llr.magnitude : '0;
  endfunction

  // Channel side to sign and magnitude
  llr_t lambda [4];

  for (genvar j = 0; j < 4; j++) begin : g_lambda
    logic [LLR_W-1:0] value;

    assign value              = in_llr[LLR_W*j +: LLR_W];
    assign lambda[j].negative = value[LLR_W-1];
    assign lambda[j].magnitude = value[LLR_W-1] ? magnitude_t'(-value) : value[MAGNITUDE_W-1:0];
  end

  // First sub-tree level
  pair_t pair_even;
  pair_t pair_odd;
  llr_t  l0;
  llr_t  l1;
  llr_t  r0 [2];
  llr_t  r1 [2];

  assign pair_even = combine(lambda[0], lambda[2]);
  assign pair_odd  = combine(lambda[1], lambda[3]);
  assign l0        = llr_f(pair_even);
  assign l1        = llr_f(pair_odd);

  for (genvar s = 0; s < 2; s++) begin : g_right
    assign r0[s] = llr_g(pair_even, s[0]);
    assign r1[s] = llr_g(pair_odd, s[0]);
  end

  // Second sub-tree level, indexed by the earlier bits of the leaf
  pair_t pair_left;
  llr_t  llr_u0;
  llr_t  llr_u1 [2];
  llr_t  llr_u2 [4];
  llr_t  llr_u3 [8];

  assign pair_left = combine(l0, l1);
  assign llr_u0    = llr_f(pair_left);

  for (genvar u0 = 0; u0 < 2; u0++) begin : g_u1
    assign llr_u1[u0] = llr_g(pair_left, u0[0]);
  end

  for (genvar u01 = 0; u01 < 4; u01++) begin : g_u23
    localparam bit U0 = u01[0];
    localparam bit U1 = u01[1];

    pair_t pair_right;

    assign pair_right     = combine(r0[U0 ^ U1], r1[U1]);
    assign llr_u2[u01]    = llr_f(pair_right);
    assign llr_u3[u01]    = llr_g(pair_right, 1'b0);
    assign llr_u3[u01+4]  = llr_g(pair_right, 1'b1);
  end

  // Penalties of u0 and u1
  logic [PENALTY_W-1:0] penalty_u01 [4];

  for (genvar u01 = 0; u01 < 4; u01++) begin : g_penalty_u01
    localparam bit U0 = u01[0];
    localparam bit U1 = u01[1];

    assign penalty_u01[u01] = PENALTY_W'(penalty(llr_u0, U0)) + PENALTY_W'(penalty(llr_u1[U0], U1));
  end

  // Sub-tree register
  logic                 valid_tree;
  logic [PENALTY_W-1:0] tree_penalty_u01 [4];
  llr_t                 tree_u2 [4];
  llr_t                 tree_u3 [8];
  logic [METRIC_W-1:0]  tree_metric;
  logic [3:0]           tree_info_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_tree <= 1'b0;
    end else begin
      valid_tree <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree_penalty_u01 <= penalty_u01;
    tree_u2          <= llr_u2;
    tree_u3          <= llr_u3;
    tree_metric      <= in_metric;
    tree_info_mask   <= in_info_mask;
  end

  // Partial sums
  // Each level adds the magnitude to the partial sum of the prefix and picks
  // the sum or the prefix by the decision, so a level costs one adder a prefix.
  logic [SUM_W-1:0] sum_u01 [4];
  logic [SUM_W-1:0] sum_u012 [8];
  logic [SUM_W-1:0] sum_u0123 [16];

  for (genvar u01 = 0; u01 < 4; u01++) begin : g_sum_u01
    assign sum_u01[u01] = SUM_W'(tree_metric) + SUM_W'(tree_penalty_u01[u01]);
  end

  for (genvar u01 = 0; u01 < 4; u01++) begin : g_sum_u2
    logic [SUM_W-1:0] added;

    assign added            = sum_u01[u01] + SUM_W'(tree_u2[u01].magnitude);
    assign sum_u012[u01]    = tree_u2[u01].negative ? added : sum_u01[u01];
    assign sum_u012[u01+4]  = tree_u2[u01].negative ? sum_u01[u01] : added;
  end

  for (genvar q = 0; q < 8; q++) begin : g_sum_u3
    logic [SUM_W-1:0] added;

    assign added           = sum_u012[q] + SUM_W'(tree_u3[q].magnitude);
    assign sum_u0123[q]    = tree_u3[q].negative ? added : sum_u012[q];
    assign sum_u0123[q+8]  = tree_u3[q].negative ? sum_u012[q] : added;
  end

  // Candidate metrics
  logic                   path_invalid;
  logic [16*METRIC_W-1:0] candidate_metric;

  assign path_invalid = tree_metric == METRIC_W'(METRIC_INVALID);

  for (genvar c = 0; c < 16; c++) begin : g_candidate
    localparam logic [3:0] BITS = c;

    logic                frozen_set;
    logic [METRIC_W-1:0] metric;

    assign frozen_set = |(BITS & ~tree_info_mask);

    always_comb begin
      if (path_invalid || frozen_set) begin
        metric = METRIC_W'(METRIC_INVALID);
      end else if (sum_u0123[c] >= SUM_W'(METRIC_SAT)) begin
        metric = METRIC_W'(METRIC_SAT);
      end else begin
        metric = sum_u0123[c][METRIC_W-1:0];
      end
    end

    assign candidate_metric[c*METRIC_W +: METRIC_W] = metric;
  end

  // Hard decision of u3, where a zero LLR must read as positive
  // A frozen u3 makes every u3 = 1 candidate invalid, so its partner goes
  // first whatever L3 says; the sorter never compares the two of a pair.
  logic [7:0] first_u3;

  for (genvar q = 0; q < 8; q++) begin : g_first_u3
    assign first_u3[q] = tree_info_mask[3] && tree_u3[q].negative && tree_u3[q].magnitude != '0;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_tree;
    end
  end

  always_ff @(posedge clk) begin
    out_metric   <= candidate_metric;
    out_first_u3 <= first_u3;
  end

endmodule
