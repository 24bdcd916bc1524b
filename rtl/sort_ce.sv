// Compare-exchange of two sorter wires by metric, which leaves equal metrics in place
module sort_ce
  import polar_pkg::*;
#(
  parameter int ID_W  = 4,
  parameter int KEY_W = METRIC_W,
  parameter bit UP    = 1'b1
) (
  input  logic [ID_W+KEY_W-1:0] in_i,
  input  logic [ID_W+KEY_W-1:0] in_j,
  output logic [ID_W+KEY_W-1:0] out_i,
  output logic [ID_W+KEY_W-1:0] out_j
);

  logic swap;

  if (UP) begin : g_up
    assign swap = in_j[KEY_W-1:0] < in_i[KEY_W-1:0];
  end else begin : g_down
    assign swap = in_j[KEY_W-1:0] > in_i[KEY_W-1:0];
  end

  assign out_i = swap ? in_j : in_i;
  assign out_j = swap ? in_i : in_j;

endmodule
