// Events for eco/g1250_cycles.py, in core_clk cycles counted from time 0 as the bench counts them

// Descriptors taken and consumer stalls, at the pins of polar_dec
module g1250_pin_monitor (
  input logic        clk,
  input logic        desc_valid,
  input logic        desc_ready,
  input logic [63:0] desc_data,
  input logic        out_valid,
  input logic        out_ready,
  input logic        sts_valid,
  input logic        sts_ready
);

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (desc_valid && desc_ready)
      $display("MONITOR DESC %0d %016h", cycle, desc_data);
    if ((out_valid && !out_ready) || (sts_valid && !sts_ready))
      $display("MONITOR STALL %0d", cycle);
  end

endmodule

// Decode starts, with the descriptor and the pattern copy that tree_ctrl checks
module g1250_decode_monitor (
  input logic         clk,
  input logic         check,
  input logic [63:0]  desc,
  input logic [511:0] pattern,
  input logic         loaded
);

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (check)
      $display("MONITOR DECODE %0d %016h %0d %0128h", cycle, desc, loaded, pattern);
  end

endmodule

bind polar_dec g1250_pin_monitor u_g1250_pin_monitor (
  .clk        (core_clk),
  .desc_valid (desc_valid),
  .desc_ready (desc_ready),
  .desc_data  (desc_data),
  .out_valid  (out_valid),
  .out_ready  (out_ready),
  .sts_valid  (sts_valid),
  .sts_ready  (sts_ready)
);

bind tree_ctrl g1250_decode_monitor u_g1250_decode_monitor (
  .clk     (clk),
  .check   (state == CHECK),
  .desc    (tb_desc),
  .pattern (shadow),
  .loaded  (pattern_loaded)
);
