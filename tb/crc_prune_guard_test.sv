// Negative test of crc_prune_guard: +case=1, 2 or 3 adds one illegal cycle, which must fail
module crc_prune_guard_test;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       init = 1'b0;
  logic [7:0] a_len = 8'd40;
  logic       push = 1'b0;
  logic       take = 1'b0;
  logic       rows_pending = 1'b0;
  logic       sort_valid = 1'b0;
  int         illegal = 0;

  crc_prune_guard u_guard (.*);

  always #5 clk = ~clk;

  // rows_pending follows a take by two cycles, as in crc_prune
  logic slot_pending = 1'b0;
  always @(posedge clk) begin
    slot_pending <= take;
    rows_pending <= slot_pending;
  end

  task automatic pulse(ref logic line);
    line = 1'b1;
    @(negedge clk);
    line = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("case=%d", illegal));
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // legal: pushes from two cycles after init, survivor cycles 9 after a take
    pulse(init);
    @(negedge clk);
    repeat (4) pulse(push);
    for (int leaf = 0; leaf < 3; leaf++) begin
      pulse(take);
      repeat (8) @(negedge clk);
      pulse(sort_valid);
      repeat (3) @(negedge clk);
    end
    a_len = 8'd64;
    pulse(init);
    @(negedge clk);
    pulse(push);
    $display("crc_prune_guard_test: legal cycles passed");

    case (illegal)
      1: begin
        pulse(take);
        @(negedge clk);
        pulse(sort_valid);
      end
      2: begin
        pulse(init);
        pulse(push);
      end
      3: begin
        a_len = 8'd12;
        @(negedge clk);
        pulse(push);
      end
      default: ;
    endcase
    repeat (2) @(negedge clk);
    $display("crc_prune_guard_test: case %0d was not flagged", illegal);
    $finish;
  end

endmodule
