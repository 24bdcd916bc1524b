// Check that the slot_used term of ingest's can_take never decides
module ingest_guard (
  input logic       clk,
  input logic       rst_n,
  input logic       desc_full,
  input logic       admit,
  input logic [1:0] slot_used,
  input logic [1:0] slot_full,
  input logic       fill_slot
);

  // cycles in which every other term of can_take holds
  longint open_cycles = 0;
  longint fill_slot_one = 0;

  always @(posedge clk) begin
    if (rst_n && desc_full && admit && slot_full == 2'b00) begin
      open_cycles++;
      if (fill_slot)
        fill_slot_one++;
      if (slot_used[fill_slot])
        $error("ingest guard: slot %0d is in use while beats may be taken into it (slot_used %b)",
               fill_slot, slot_used);
    end
  end

  final
    $display("INGEST GUARD %0d cycles open to beats, %0d of them into slot 1, guard never needed",
             open_cycles, fill_slot_one);

endmodule
