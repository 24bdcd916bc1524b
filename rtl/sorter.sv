// Sorter: picks LIST_SIZE survivors from the 16 candidates of every path.
// The network is built for P paths, the power of two at or above LIST_SIZE, and
// the missing paths enter as pads whose key sits above every real metric, so
// each compare against a pad is fixed and synthesis removes it. Each path first
// sorts its candidate pairs into two bitonic halves and keeps the best P, then a
// tree of bitonic merges halves the number of lists, each level ending in a
// select that keeps the smaller of facing wires.
module sorter
  import polar_pkg::*;
#(
  parameter int LIST_SIZE = 8,
  localparam int L        = LIST_SIZE,
  localparam int PW       = $clog2(LIST_SIZE),
  localparam int P        = 1 << PW
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [16*L*METRIC_W-1:0]  in_metric,
  input  logic [8*L-1:0]            in_first_u3,
  output logic                      out_valid,
  output logic [L*METRIC_W-1:0]     out_metric,
  output logic [PW*L-1:0]           out_parent,
  output logic [4*L-1:0]            out_bits,
  output logic [METRIC_W-1:0]       out_best
);

  // Level table
  // Levels count from 1. Five levels sort the two halves of every path, one
  // select (two at P = 4) prunes it to P wires, and each merge level of the
  // tree has PW compare levels and a select.
  localparam int SORT_LEVELS  = 5;
  localparam int PRUNE_LEVELS = SORT_LEVELS + $clog2(16 / P);
  localparam int LEVELS       = PRUNE_LEVELS + PW * (PW + 1);

  localparam int SORT_DISTANCE [1:SORT_LEVELS] = '{2, 1, 4, 2, 1};
  localparam int SORT_SIZE     [1:SORT_LEVELS] = '{4, 4, 8, 8, 8};

  function automatic int merge_index(int level);
    return (level - PRUNE_LEVELS - 1) / (PW + 1);
  endfunction

  function automatic int merge_step(int level);
    return (level - PRUNE_LEVELS - 1) % (PW + 1);
  endfunction

  function automatic bit level_select(int level);
    if (level <= SORT_LEVELS)
      return 1'b0;
    if (level <= PRUNE_LEVELS)
      return 1'b1;
    return merge_step(level) == PW;
  endfunction

  function automatic bit level_add_side(int level);
    if (level <= PRUNE_LEVELS)
      return level == SORT_LEVELS + 1;
    return merge_step(level) == PW;
  endfunction

  function automatic int level_distance(int level);
    if (level <= SORT_LEVELS)
      return SORT_DISTANCE[level];
    if (level <= PRUNE_LEVELS)
      return 16 >> (level - SORT_LEVELS);
    if (level == LEVELS)
      return 2 * P - L;
    if (merge_step(level) == PW)
      return P;
    return P >> (merge_step(level) + 1);
  endfunction

  function automatic int level_sort_size(int level);
    if (level <= SORT_LEVELS)
      return SORT_SIZE[level];
    return P;
  endfunction

  function automatic int level_wires(int level);
    if (level <= SORT_LEVELS + 1)
      return 16 * P;
    if (level <= PRUNE_LEVELS)
      return (16 * P) >> (level - SORT_LEVELS - 1);
    return (P * P) >> merge_index(level);
  endfunction

  function automatic int level_id_width(int level);
    if (level <= SORT_LEVELS + 1)
      return 3;
    if (level <= PRUNE_LEVELS)
      return 4;
    return 4 + merge_index(level);
  endfunction

  // Cycle boundaries
  // The first cycle takes only two levels, because the pair rule and the wires
  // from the leaf units come before them. Later cycles take up to three levels,
  // with a select counted lighter, and end where few wires remain.
  function automatic bit stage_end(int level);
    if (P == 8)
      return level inside {2, 5, 8, 11, 14, 16, 18};
    return level inside {2, 5, 8, 10, 11, 12, 13};
  endfunction

  // Keys
  // The top key bit marks a pad. Pads carry the largest key, so two pads tie
  // and every compare of a pad with a real wire has a fixed outcome.
  localparam int                KEY_W = METRIC_W + 1;
  localparam logic [KEY_W-1:0] PAD   = '1;

  // Pad wires
  // Which output wires of a level carry a pad follows from the network alone:
  // a compare of a pad with a real wire sends the pad to the larger side, and
  // a select keeps a pad only against another. A pad wire holds a constant,
  // so its stage registers are left out.
  localparam int MAX_P = 8;

  function automatic logic [16*MAX_P-1:0] pad_wires(int last);
    logic [16*MAX_P-1:0] pads;
    logic [16*MAX_P-1:0] next;
    pads = '0;
    for (int w = 16 * L; w < 16 * P; w++)
      pads[w] = 1'b1;
    for (int level = 1; level <= last; level++) begin
      int distance;
      int elements;
      distance = level_distance(level);
      elements = level_select(level) ? (level == LEVELS ? L : level_wires(level) / 2) : level_wires(level) / 2;
      next = pads;
      for (int e = 0; e < elements; e++) begin
        int  i;
        int  j;
        bit  up;
        i  = (e / distance) * 2 * distance + e % distance;
        j  = i + distance;
        up = (i / level_sort_size(level)) % 2 == 0;
        if (level_select(level)) begin
          next[e] = pads[i] && pads[j];
        end else if (pads[i] != pads[j]) begin
          next[i] = !up;
          next[j] = up;
        end
      end
      if (level_select(level)) begin
        for (int w = elements; w < 16 * MAX_P; w++)
          next[w] = 1'b0;
      end
      pads = next;
    end
    return pads;
  endfunction

  // Pair rule
  // A wire carries {u3, u1, u0} until the first select, because u2 is set by the
  // half of the path that the wire lies in. That select adds u2 as its side bit.
  localparam int PAIR_W = 3 + KEY_W;

  logic [16*P*PAIR_W-1:0] paired;

  for (genvar p = L; p < P; p++) begin : g_pad
    for (genvar w = 0; w < 16; w++) begin : g_wire
      assign paired[(16*p+w)*PAIR_W +: PAIR_W] = {1'b0, 2'(w / 2), PAD};
    end
  end

  for (genvar p = 0; p < L; p++) begin : g_path
    for (genvar q = 0; q < 8; q++) begin : g_prefix
      localparam bit UP = q % 2 == 0;

      logic                lower_u3;
      logic [METRIC_W-1:0] metric_u3_clear;
      logic [METRIC_W-1:0] metric_u3_set;

      assign metric_u3_clear = in_metric[(16*p+q)*METRIC_W +: METRIC_W];
      assign metric_u3_set   = in_metric[(16*p+q+8)*METRIC_W +: METRIC_W];

      // The first candidate goes to the lower wire of an ascending pair
      assign lower_u3 = in_first_u3[8*p+q] ^ !UP;

      assign paired[(16*p+2*q)*PAIR_W +: PAIR_W]   = {lower_u3, 2'(q), 1'b0, lower_u3 ? metric_u3_set : metric_u3_clear};
      assign paired[(16*p+2*q+1)*PAIR_W +: PAIR_W] = {!lower_u3, 2'(q), 1'b0, lower_u3 ? metric_u3_clear : metric_u3_set};
    end
  end

  // Network
  // With L < P the last select pairs wire i of the ascending list with wire
  // 2P - L + i, which keeps exactly the best L of the two lists.
  for (genvar k = 1; k <= LEVELS; k++) begin : g_level
    localparam int  WIRES     = level_wires(k);
    localparam int  ID_W      = level_id_width(k);
    localparam bit  SELECT    = level_select(k);
    localparam bit  ADD_SIDE  = level_add_side(k);
    localparam int  SELECTED  = k == LEVELS ? L : WIRES / 2;
    localparam int  IN_W      = ID_W + KEY_W;
    localparam int  OUT_W     = IN_W + (ADD_SIDE ? 1 : 0);
    localparam int  OUT_WIRES = SELECT ? SELECTED : WIRES;

    logic [WIRES*IN_W-1:0]      level_in;
    logic [OUT_WIRES*OUT_W-1:0] level_out;
    logic [OUT_WIRES*OUT_W-1:0] data;

    if (k == 1) begin : g_first
      assign level_in = paired;
    end else begin : g_next
      assign level_in = g_level[k-1].data;
    end

    sort_level #(
      .WIRES     (WIRES),
      .ID_W      (ID_W),
      .KEY_W     (KEY_W),
      .DISTANCE  (level_distance(k)),
      .SORT_SIZE (level_sort_size(k)),
      .SELECT    (SELECT),
      .ADD_SIDE  (ADD_SIDE),
      .SELECTED  (SELECTED)
    ) u_level (
      .in_wires  (level_in),
      .out_wires (level_out)
    );

    if (stage_end(k)) begin : g_register
      localparam logic [16*MAX_P-1:0] PADS = pad_wires(k);

      for (genvar w = 0; w < OUT_WIRES; w++) begin : g_wire
        if (PADS[w]) begin : g_constant
          assign data[w*OUT_W +: OUT_W] = level_out[w*OUT_W +: OUT_W];

          assert property (@(posedge clk) level_out[w*OUT_W +: KEY_W] == PAD);
        end else begin : g_flop
          always_ff @(posedge clk) begin
            data[w*OUT_W +: OUT_W] <= level_out[w*OUT_W +: OUT_W];
          end
        end
      end
    end else begin : g_wire
      assign data = level_out;
    end
  end

  // Best survivor
  // A pad never heads a list that holds a real path, so the metric bits alone
  // are compared.
  localparam int LAST_IN_W = level_id_width(LEVELS) + KEY_W;

  logic [METRIC_W-1:0] ascending_head;
  logic [METRIC_W-1:0] descending_tail;

  assign ascending_head  = g_level[LEVELS].level_in[0 +: METRIC_W];
  assign descending_tail = g_level[LEVELS].level_in[(2*P-1)*LAST_IN_W +: METRIC_W];

  always_ff @(posedge clk) begin
    out_best <= descending_tail < ascending_head ? descending_tail : ascending_head;
  end

  // Survivors
  localparam int FINAL_W = 4 + PW + KEY_W;

  for (genvar i = 0; i < L; i++) begin : g_survivor
    logic [FINAL_W-1:0] survivor;
    logic [3:0]         identity;

    assign survivor = g_level[LEVELS].data[i*FINAL_W +: FINAL_W];
    assign identity = survivor[KEY_W +: 4];

    assign out_metric[i*METRIC_W +: METRIC_W] = survivor[METRIC_W-1:0];
    assign out_bits[4*i +: 4]                 = {identity[2], identity[3], identity[1:0]};
    assign out_parent[PW*i +: PW]             = survivor[KEY_W+4 +: PW];
  end

  // Valid pipeline
  logic [SORT_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[SORT_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[SORT_LATENCY-1];

endmodule
