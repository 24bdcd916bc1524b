// Check that crc_prune reads crc_slot and frame_skip only where a load one cycle off would agree
module crc_prune_guard (
  input logic       clk,
  input logic       rst_n,
  input logic       init,
  input logic [7:0] a_len,
  input logic       push,
  input logic       take,
  input logic       rows_pending,
  input logic       sort_valid
);

  longint survivor_cycles = 0;
  longint pushes = 0;
  int     since_take = -1;
  int     since_init = -1;
  int     nearest_take = 1 << 30;
  int     farthest_take = -1;
  int     nearest_init = 1 << 30;
  logic   previous_init = 1'b0;
  logic [7:0] previous_a_len = '0;
  logic [7:0] init_a_len = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      since_take = -1;
      since_init = -1;
    end else begin
      if (since_take >= 0)
        since_take++;
      if (since_init >= 0)
        since_init++;

      // crc_slot is loaded in the cycle after a take, as rows_pending rises
      if (sort_valid) begin
        survivor_cycles++;
        if (rows_pending)
          $error("crc_prune guard: survivor cycle in the cycle after a leaf's slot load (%0d cycles after its take)",
                 since_take);
        if (since_take >= 0) begin
          nearest_take = since_take < nearest_take ? since_take : nearest_take;
          farthest_take = since_take > farthest_take ? since_take : farthest_take;
        end
      end

      // frame_skip is read by every push, from a_len as the init cycle gave it
      if (push) begin
        pushes++;
        if (previous_init)
          $error("crc_prune guard: table push in the cycle after init");
        if (previous_a_len != init_a_len)
          $error("crc_prune guard: a_len %0d before a push, %0d at init", previous_a_len, init_a_len);
        if (since_init >= 0)
          nearest_init = since_init < nearest_init ? since_init : nearest_init;
      end

      if (init) begin
        init_a_len = a_len;
        since_init = 0;
      end
      if (take)
        since_take = 0;
    end
    previous_init = init;
    previous_a_len = a_len;
  end

  final
    $display("CRC PRUNE GUARD %0d survivor cycles, %0d to %0d cycles after a take; %0d pushes, the first %0d cycles after init",
             survivor_cycles, nearest_take, farthest_take, pushes, nearest_init);

endmodule
