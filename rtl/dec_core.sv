// Decoder core: the list decoder's tree traversal, one codeword at a time.
// The tree controller walks the code tree and drives the processing array,
// whose path slices read their LLRs through the crossbar and hand each leaf's
// four LLRs to the leaf units. An information leaf then goes through the
// sorter to the survivor update, which copies pointers and partial sums and
// writes one traceback word.
module dec_core
  import polar_pkg::*;
#(
  parameter int  LIST_SIZE = 8,
  localparam int L         = LIST_SIZE,
  localparam int PW        = $clog2(LIST_SIZE),
  localparam int TB_W      = 7 * L + 4,
  localparam int WORD_W    = 16 * LLR_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ingest
  input  logic                  cw_valid,
  output logic                  cw_ready,
  input  logic                  cw_slot,
  input  logic [63:0]           cw_desc,
  input  logic [31:0]           cw_control,
  output logic                  cw_release,
  output logic                  admit,
  output logic                  llr_rd_en,
  output logic [4:0]            llr_rd_addr,
  input  logic [191:0]          llr_rd_data,

  // cfg
  output logic                  pat_req,
  output logic [3:0]            pat_index,
  input  logic                  pat_word_valid,
  input  logic [3:0]            pat_word_addr,
  input  logic [31:0]           pat_word_data,
  input  logic                  pat_done,
  input  logic                  pat_loaded,

  // traceback
  input  logic                  tb_free,
  output logic                  tb_wr_en,
  output logic [6:0]            tb_wr_addr,
  output logic [TB_W-1:0]       tb_wr_data,
  output logic                  tb_done,
  output logic [7:0]            tb_words,
  output logic [L*METRIC_W-1:0] tb_metrics,
  output logic [OFFSET_W-1:0]   tb_offset,
  output logic [63:0]           tb_desc,
  output logic [31:0]           tb_control,
  output logic                  tb_error
);

  // Tree controller
  logic       init;
  logic       op_valid;
  logic       op_root;
  logic       op_forward;
  logic       op_g;
  logic [4:0] op_read_address;
  logic [2:0] op_read_stage;
  logic       op_root_half;
  logic [4:0] op_beta_group;
  logic       op_write;
  logic       op_write_first;
  logic [2:0] op_write_stage;
  logic [4:0] op_write_address;
  logic       op_write_high;
  logic       op_write_stage3;
  logic       leaf_start;
  logic [3:0] leaf_mask;
  logic [5:0] leaf_position;
  logic       step_done;

  tree_ctrl u_tree_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cw_valid         (cw_valid),
    .cw_ready         (cw_ready),
    .cw_slot          (cw_slot),
    .cw_desc          (cw_desc),
    .cw_control       (cw_control),
    .cw_release       (cw_release),
    .admit            (admit),
    .llr_rd_en        (llr_rd_en),
    .llr_rd_addr      (llr_rd_addr),
    .pat_req          (pat_req),
    .pat_index        (pat_index),
    .pat_word_valid   (pat_word_valid),
    .pat_word_addr    (pat_word_addr),
    .pat_word_data    (pat_word_data),
    .pat_done         (pat_done),
    .pat_loaded       (pat_loaded),
    .tb_free          (tb_free),
    .tb_done          (tb_done),
    .tb_desc          (tb_desc),
    .tb_control       (tb_control),
    .tb_error         (tb_error),
    .init             (init),
    .op_valid         (op_valid),
    .op_root          (op_root),
    .op_forward       (op_forward),
    .op_g             (op_g),
    .op_read_address  (op_read_address),
    .op_read_stage    (op_read_stage),
    .op_root_half     (op_root_half),
    .op_beta_group    (op_beta_group),
    .op_write         (op_write),
    .op_write_first   (op_write_first),
    .op_write_stage   (op_write_stage),
    .op_write_address (op_write_address),
    .op_write_high    (op_write_high),
    .op_write_stage3  (op_write_stage3),
    .leaf_start       (leaf_start),
    .leaf_mask        (leaf_mask),
    .leaf_position    (leaf_position),
    .step_done        (step_done)
  );

  // Path state
  localparam logic [METRIC_W-1:0] INVALID = METRIC_W'(METRIC_INVALID);

  logic [L*METRIC_W-1:0] metric;
  logic [L*METRIC_W-1:0] sort_metric;
  logic [L-1:0]          path_valid;
  logic [L-1:0]          survivor_valid;

  for (genvar p = 0; p < L; p++) begin : g_valid
    assign path_valid[p]     = metric[p*METRIC_W +: METRIC_W] != INVALID;
    assign survivor_valid[p] = sort_metric[p*METRIC_W +: METRIC_W] != INVALID;
  end

  // Processing array and crossbar
  logic [L*WORD_W-1:0]  read_data;
  logic [L*WORD_W-1:0]  crossbar_data;
  logic [L*8-1:0]       beta;
  logic [L*4*LLR_W-1:0] leaf_llr;

  fg_array #(
    .LIST_SIZE (LIST_SIZE)
  ) u_fg_array (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .path_valid       (path_valid),
    .op_valid         (op_valid),
    .op_root          (op_root),
    .op_forward       (op_forward),
    .op_g             (op_g),
    .op_read_address  (op_read_address),
    .op_root_half     (op_root_half),
    .op_write         (op_write),
    .op_write_address (op_write_address),
    .op_write_high    (op_write_high),
    .op_write_stage3  (op_write_stage3),
    .llr_rd_data      (llr_rd_data),
    .read_data        (read_data),
    .crossbar_data    (crossbar_data),
    .beta             (beta),
    .leaf_llr         (leaf_llr)
  );

  logic                  sort_valid;
  logic [PW*L-1:0]       sort_parent;
  logic [4*L-1:0]        sort_bits;
  logic [METRIC_W-1:0]   sort_best;

  // The crossbar, the partial sums and the traceback word take the parents.
  // Codes L to 7 are unused at L = 5 to 7, and both copies read zero for them.
  for (genvar p = 0; p < L; p++) begin : g_parent_check
    assert property (@(posedge clk) disable iff (!rst_n) sort_valid |-> 32'(sort_parent[PW*p +: PW]) < L);
  end

  llr_xbar #(
    .LIST_SIZE (LIST_SIZE)
  ) u_llr_xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .op_valid       (op_valid),
    .op_read_stage  (op_read_stage),
    .op_write       (op_write),
    .op_write_first (op_write_first),
    .op_write_stage (op_write_stage),
    .copy           (sort_valid),
    .parent         (sort_parent),
    .memory_data    (read_data),
    .path_data      (crossbar_data)
  );

  // Partial sums
  // An all-frozen leaf updates the partial sums as it starts, an information
  // leaf in its survivor cycle; the schedule keeps the two apart.
  assert property (@(posedge clk) disable iff (!rst_n) !(sort_valid && leaf_start && leaf_mask == 4'd0));

  psum #(
    .LIST_SIZE (LIST_SIZE)
  ) u_psum (
    .clk            (clk),
    .scan_en        (scan_en),
    .leaf_start     (leaf_start),
    .leaf_mask      (leaf_mask),
    .leaf_position  (leaf_position),
    .copy           (sort_valid),
    .parent         (sort_parent),
    .bits           (sort_bits),
    .survivor_valid (survivor_valid),
    .path_valid     (path_valid),
    .op_beta_group  (op_beta_group),
    .beta           (beta)
  );

  // Leaf units
  // The leaf units are clocked for the three edges that take a leaf from
  // their input to their output and clear their valid again, and during
  // reset so that their valid flops clear.
  logic [1:0]               leaf_busy;
  logic                     leaf_clk;
  logic [L-1:0]             leaf_valid;
  logic [16*L*METRIC_W-1:0] candidate_metric;
  logic [8*L-1:0]           first_u3;
  logic [L*METRIC_W-1:0]    frozen_metric;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_busy <= '0;
    end else begin
      leaf_busy <= {leaf_busy[0], leaf_start};
    end
  end

  clock_gate u_leaf_gate (
    .clk         (clk),
    .enable      (!rst_n || leaf_start || leaf_busy != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (leaf_clk)
  );

  for (genvar p = 0; p < L; p++) begin : g_leaf
    leaf_unit u_leaf_unit (
      .clk          (leaf_clk),
      .rst_n        (rst_n),
      .in_valid     (leaf_start),
      .in_llr       (leaf_llr[p*4*LLR_W +: 4*LLR_W]),
      .in_metric    (metric[p*METRIC_W +: METRIC_W]),
      .in_info_mask (leaf_mask),
      .out_valid    (leaf_valid[p]),
      .out_metric   (candidate_metric[p*16*METRIC_W +: 16*METRIC_W]),
      .out_first_u3 (first_u3[p*8 +: 8])
    );

    assign frozen_metric[p*METRIC_W +: METRIC_W] = candidate_metric[p*16*METRIC_W +: METRIC_W];
  end

  // Sorter
  // The sorter is clocked while an information leaf passes through it, from
  // its input edge to the edge after its output, and during reset.
  logic       sort_start;
  logic [2:0] sort_busy;
  logic       sort_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_busy <= '0;
    end else if (sort_start) begin
      sort_busy <= 3'(SORT_LATENCY);
    end else if (sort_busy != 3'd0) begin
      sort_busy <= sort_busy - 3'd1;
    end
  end

  clock_gate u_sort_gate (
    .clk         (clk),
    .enable      (!rst_n || sort_start || sort_busy != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (sort_clk)
  );

  sorter #(
    .LIST_SIZE (LIST_SIZE)
  ) u_sorter (
    .clk         (sort_clk),
    .rst_n       (rst_n),
    .in_valid    (sort_start),
    .in_metric   (candidate_metric),
    .in_first_u3 (first_u3),
    .out_valid   (sort_valid),
    .out_metric  (sort_metric),
    .out_parent  (sort_parent),
    .out_bits    (sort_bits),
    .out_best    (sort_best)
  );

  // Survivor update
  survivor #(
    .LIST_SIZE (LIST_SIZE)
  ) u_survivor (
    .clk           (clk),
    .rst_n         (rst_n),
    .init          (init),
    .leaf_start    (leaf_start),
    .leaf_mask     (leaf_mask),
    .leaf_valid    (leaf_valid[0]),
    .frozen_metric (frozen_metric),
    .sort_start    (sort_start),
    .sort_valid    (sort_valid),
    .sort_metric   (sort_metric),
    .sort_parent   (sort_parent),
    .sort_bits     (sort_bits),
    .sort_best     (sort_best),
    .metric        (metric),
    .offset        (tb_offset),
    .step_done     (step_done),
    .word_count    (tb_words),
    .tb_wr_en      (tb_wr_en),
    .tb_wr_addr    (tb_wr_addr),
    .tb_wr_data    (tb_wr_data)
  );

  assign tb_metrics = metric;

endmodule
