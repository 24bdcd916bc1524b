// Partial sums of every path, 256 bits each in flops, kept in place.
// Leaf q (leaf index mod 64) writes its four partial sums at positions 4q to
// 4q+3 and XORs them into every position 4p+j whose p is a subset of q. When
// the last leaf of a node is done, its region then holds exactly the node's
// partial sums, which is what the g of its parent reads. On an information
// leaf every survivor first takes its parent's bits; an all-frozen leaf is the
// same update with each path its own parent and all bits 0.
module psum
  import polar_pkg::*;
#(
  parameter int  LIST_SIZE = 8,
  localparam int L         = LIST_SIZE,
  localparam int PW        = $clog2(LIST_SIZE),
  localparam int BITS      = 256,
  localparam int GROUPS    = BITS / 4
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // leaf, write stage
  input  logic                  leaf_start,
  input  logic [3:0]            leaf_mask,
  input  logic [5:0]            leaf_position,

  // survivor copy
  input  logic                  copy,
  input  logic [PW*L-1:0]       parent,
  input  logic [4*L-1:0]        bits,
  input  logic [L-1:0]          survivor_valid,

  // valid paths before the leaf
  input  logic [L-1:0]          path_valid,

  // read for the g units: group at the read stage, bits at the compute stage
  input  logic [4:0]            op_beta_group,
  output logic [8*L-1:0]        beta
);

  logic [L-1:0][BITS-1:0] sums;

  // Leaf position
  // An information leaf updates in its survivor cycle, an all-frozen one at
  // once, so the position is held for the first and taken directly for the
  // second.
  logic [5:0] held_position;
  logic       frozen_step;
  logic [5:0] position;

  always_ff @(posedge clk) begin
    if (leaf_start) begin
      held_position <= leaf_position;
    end
  end

  assign frozen_step = leaf_start && leaf_mask == 4'd0;
  assign position    = frozen_step ? leaf_position : held_position;

  // Position classes, shared by all paths
  logic [GROUPS-1:0] own;
  logic [GROUPS-1:0] subset;

  for (genvar p = 0; p < GROUPS; p++) begin : g_class
    assign own[p]    = position == 6'(p);
    assign subset[p] = (6'(p) & ~position) == 6'd0;
  end

  // Update
  for (genvar i = 0; i < L; i++) begin : g_path
    logic [PW-1:0]   source_path;
    logic [3:0]      leaf_bits;
    logic [3:0]      leaf_sums;
    logic [L-1:0]    select;
    logic [BITS-1:0] source;
    logic [BITS-1:0] updated;
    logic            enable;
    logic            gated_clk;
    logic [BITS-1:0] stored;

    assign source_path = copy ? parent[PW*i +: PW] : PW'(i);
    assign leaf_bits   = copy ? bits[4*i +: 4] : 4'd0;
    assign leaf_sums   = {leaf_bits[3],
                          leaf_bits[2] ^ leaf_bits[3],
                          leaf_bits[1] ^ leaf_bits[3],
                          ^leaf_bits};

    // A parent code at or above L selects no path and reads zero
    for (genvar j = 0; j < L; j++) begin : g_select
      assign select[j] = source_path == PW'(j);
    end

    always_comb begin
      source = '0;
      for (int j = 0; j < L; j++) begin
        source |= select[j] ? sums[j] : '0;
      end
    end

    always_comb begin
      for (int p = 0; p < GROUPS; p++) begin
        for (int r = 0; r < 4; r++) begin
          updated[4*p+r] = (source[4*p+r] && !own[p]) ^ (subset[p] && leaf_sums[r]);
        end
      end
    end

    // Invalid paths keep their bits, which no valid path reads
    assign enable = copy ? survivor_valid[i] : frozen_step && path_valid[i];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= updated;
    end

    assign sums[i] = stored;
  end

  // Read for the g units
  logic [4:0] group;

  always_ff @(posedge clk) begin
    group <= op_beta_group;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < L; i++) begin
      beta[8*i +: 8] <= sums[i][8*group +: 8];
    end
  end

endmodule
