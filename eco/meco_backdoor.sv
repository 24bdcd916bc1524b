// Backdoor of the fixed base's admission test (+test=admission +backdoor):
// writes the bench's random words straight into the pattern SRAM's model, so
// that an unloaded pattern holds random contents without any ring write, as
// after power-up. eco/meco_bench.sh binds it in; the sign-off tool's build
// has no such file, because its bench must not reach into the design, and
// its runs give the pattern the words through the ring instead.
module meco_backdoor;

  initial
    polar_dec_tb.backdoor_present = 1'b1;

  // The bench triggers it after a falling core_clk edge while the block is
  // idle with no ring write queued, so no SRAM access meets the writes.
  always @(polar_dec_tb.backdoor_go) begin
    for (int w = 0; w < 16; w++)
      polar_dec_tb.dut.u_cfg.u_pattern_memory.u_macro.mem[8'(16 * polar_dec_tb.backdoor_pattern + w)]
        = polar_dec_tb.state_words[w];
    polar_dec_tb.backdoors_done++;
  end

endmodule

bind polar_dec_tb meco_backdoor u_meco_backdoor ();
