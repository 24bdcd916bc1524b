// Negative test of ingest_guard: one cycle with the guarded slot in use must fail
module ingest_guard_test;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       desc_full = 1'b0;
  logic       admit = 1'b0;
  logic [1:0] slot_used = 2'b00;
  logic [1:0] slot_full = 2'b00;
  logic       fill_slot = 1'b0;

  ingest_guard u_guard (.*);

  always #5 clk = ~clk;

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // legal: the slot in use is the other one, or a filled slot waits
    desc_full = 1'b1;
    admit = 1'b1;
    fill_slot = 1'b1;
    slot_used = 2'b01;
    @(negedge clk);
    slot_used = 2'b10;
    slot_full = 2'b10;
    @(negedge clk);
    slot_full = 2'b00;
    slot_used = 2'b00;
    @(negedge clk);
    $display("ingest_guard_test: legal cycles passed");

    // illegal: beats could be taken into slot 1 while it is decoded
    slot_used = 2'b10;
    @(negedge clk);
    $display("ingest_guard_test: the illegal cycle was not flagged");
    $finish;
  end

endmodule
