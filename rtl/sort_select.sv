// Smaller of two sorter wires, wire i on a tie
module sort_select
  import polar_pkg::*;
#(
  parameter int ID_W     = 4,
  parameter int KEY_W    = METRIC_W,
  parameter bit ADD_SIDE = 1'b0,
  localparam int OUT_W   = ID_W + KEY_W + (ADD_SIDE ? 1 : 0)
) (
  input  logic [ID_W+KEY_W-1:0] in_i,
  input  logic [ID_W+KEY_W-1:0] in_j,
  output logic [OUT_W-1:0]      out
);

  logic                  take_j;
  logic [ID_W+KEY_W-1:0] winner;

  assign take_j = in_j[KEY_W-1:0] < in_i[KEY_W-1:0];
  assign winner = take_j ? in_j : in_i;

  // The side bit goes on top of the identity, as u2 after the pruning sort and
  // as the next parent bit in the merge tree
  if (ADD_SIDE) begin : g_side
    assign out = {take_j, winner};
  end else begin : g_plain
    assign out = winner;
  end

endmodule
