// One compare level of the sorter network
module sort_level
  import polar_pkg::*;
#(
  parameter int WIRES      = 128,
  parameter int ID_W       = 4,
  parameter int KEY_W      = METRIC_W,
  parameter int DISTANCE   = 1,
  parameter int SORT_SIZE  = 2,
  parameter bit SELECT     = 1'b0,
  parameter bit ADD_SIDE   = 1'b0,
  parameter int SELECTED   = WIRES / 2,
  localparam int IN_W      = ID_W + KEY_W,
  localparam int OUT_W     = IN_W + (ADD_SIDE ? 1 : 0),
  localparam int OUT_WIRES = SELECT ? SELECTED : WIRES
) (
  input  logic [WIRES*IN_W-1:0]      in_wires,
  output logic [OUT_WIRES*OUT_W-1:0] out_wires
);

  // Element k works on wires i and i + DISTANCE inside blocks of 2 * DISTANCE.
  // A select may keep fewer than half the wires, and then its elements are the
  // first SELECTED wires against those DISTANCE above them.
  localparam int ELEMENTS = SELECT ? SELECTED : WIRES / 2;

  for (genvar k = 0; k < ELEMENTS; k++) begin : g_element
    localparam int I  = (k / DISTANCE) * 2 * DISTANCE + k % DISTANCE;
    localparam int J  = I + DISTANCE;
    localparam bit UP = (I / SORT_SIZE) % 2 == 0;

    if (SELECT) begin : g_select
      sort_select #(
        .ID_W     (ID_W),
        .KEY_W    (KEY_W),
        .ADD_SIDE (ADD_SIDE)
      ) u_select (
        .in_i (in_wires[I*IN_W +: IN_W]),
        .in_j (in_wires[J*IN_W +: IN_W]),
        .out  (out_wires[k*OUT_W +: OUT_W])
      );
    end else begin : g_exchange
      sort_ce #(
        .ID_W  (ID_W),
        .KEY_W (KEY_W),
        .UP    (UP)
      ) u_ce (
        .in_i  (in_wires[I*IN_W +: IN_W]),
        .in_j  (in_wires[J*IN_W +: IN_W]),
        .out_i (out_wires[I*OUT_W +: OUT_W]),
        .out_j (out_wires[J*OUT_W +: OUT_W])
      );
    end
  end

endmodule
