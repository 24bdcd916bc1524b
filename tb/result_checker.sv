// Payload and status consumer and checker for the polar_dec testbench
module result_checker
  import polar_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [31:0] out_data,
  input  logic        out_last,
  input  logic        sts_valid,
  output logic        sts_ready,
  input  logic [31:0] sts_data
);

  // settings
  int out_gap_percent = 0;
  int sts_gap_percent = 0;
  bit out_stall = 1'b0;
  bit sts_stall = 1'b0;
  bit armed = 1'b0;

  // expected codewords, oldest first
  expect_t pending[$];
  int      word_index = 0;

  // CONTROL bit 0 of each codeword, recorded by the bench at the accept; a
  // codeword with no entry expects the enable clear, unless need_enable is set
  logic [1:0] enable_of[int];
  logic [1:0] matched_enable[int];
  bit         need_enable = 1'b0;
  logic [1:0] alive = '0;
  bit         opened = 1'b0;

  // results
  int      codewords_checked = 0;
  int      words_checked = 0;
  int      errors = 0;
  longint  status_cycle[int];
  realtime status_times[$];

  // state of the previous edge
  logic        previous_out_valid = 1'b0;
  logic        previous_out_ready = 1'b0;
  logic [31:0] previous_out_data = '0;
  logic        previous_out_last = 1'b0;
  logic        previous_sts_valid = 1'b0;
  logic        previous_sts_ready = 1'b0;
  logic [31:0] previous_sts_data = '0;
  bit          reset_since_edge = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t cycle %0d checker: %s", $realtime, cycle, text);
  endtask

  function automatic string name_of(input expect_t e);
    return $sformatf("codeword id %0d (%0s #%0d)", e.id, e.set_name, e.index);
  endfunction

  task automatic push(input expect_t e);
    pending.push_back(e);
  endtask

  task automatic flush();
    pending.delete();
    word_index = 0;
    opened = 1'b0;
    status_times.delete();
  endtask

  function automatic int words_of(input expect_t e, input int k);
    return k == 0 ? int'(e.words) : int'(e.words_on);
  endfunction

  function automatic logic [31:0] payload_of(input expect_t e, input int k, input int w);
    return k == 0 ? e.payload[w] : e.payload_on[w];
  endfunction

  function automatic logic last_of(input expect_t e, input int k, input int w);
    return k == 0 ? e.last[w] : e.last_on[w];
  endfunction

  function automatic logic [31:0] status_of(input expect_t e, input int k);
    return k == 0 ? e.status : e.status_on;
  endfunction

  // expectations of the codeword that still allow a payload word, or its status
  function automatic logic [1:0] allow_word(input expect_t e);
    logic [1:0] allowed = '0;
    for (int k = 0; k < 2; k++)
      allowed[k] = alive[k] && word_index < words_of(e, k);
    return allowed;
  endfunction

  function automatic logic [1:0] allow_status(input expect_t e);
    logic [1:0] allowed = '0;
    for (int k = 0; k < 2; k++)
      allowed[k] = alive[k] && word_index >= words_of(e, k);
    return allowed;
  endfunction

  task automatic open_codeword(input expect_t e);
    if (opened)
      return;
    opened = 1'b1;
    if (enable_of.exists(e.id))
      alive = enable_of[e.id];
    else begin
      alive = ENABLE_CLEAR;
      if (need_enable)
        fail($sformatf("no CONTROL bit 0 was recorded at the accept of %s", name_of(e)));
    end
  endtask

  always @(negedge rst_n)
    reset_since_edge = 1'b1;

  // Order rules, the hold rule and the data of every transfer. Outputs are
  // not judged while core_rst_n is low; the reset monitor covers that time.
  task automatic check();
    expect_t e;
    bit      have;

    if (!rst_n || !armed) begin
      previous_out_valid = 1'b0;
      previous_sts_valid = 1'b0;
      reset_since_edge = 1'b0;
      return;
    end

    have = pending.size() != 0;
    if (have) begin
      e = pending[0];
      if (out_valid || sts_valid)
        open_codeword(e);
    end

    // order
    if (out_valid && !have)
      fail($sformatf("out_valid with no codeword outstanding (out_data %h)", out_data));
    else if (out_valid && allow_word(e) == '0)
      fail($sformatf("out_valid before the status of %s was taken", name_of(e)));
    if (sts_valid && !have)
      fail($sformatf("sts_valid with no codeword outstanding (sts_data %h)", sts_data));
    else if (sts_valid && allow_status(e) == '0)
      fail($sformatf("sts_valid before payload word %0d of %s was taken", word_index, name_of(e)));

    // hold
    if (previous_out_valid && !previous_out_ready && !reset_since_edge) begin
      if (!out_valid)
        fail("out_valid fell before its transfer");
      else if (out_data != previous_out_data || out_last != previous_out_last)
        fail($sformatf("out_data changed from %h to %h while stalled", previous_out_data, out_data));
    end
    if (previous_sts_valid && !previous_sts_ready && !reset_since_edge) begin
      if (!sts_valid)
        fail("sts_valid fell before its transfer");
      else if (sts_data != previous_sts_data)
        fail($sformatf("sts_data changed from %h to %h while stalled", previous_sts_data, sts_data));
    end

    // Payload word. Where the enable may be either value, an expectation
    // drops out at its first mismatch, and the codeword fails when none is left.
    if (out_valid && out_ready && have && allow_word(e) != '0) begin
      logic [1:0] still = allow_word(e);
      int         k = still[0] ? 0 : 1;
      for (int j = 0; j < 2; j++)
        if (still[j] && (out_data !== payload_of(e, j, word_index) || out_last !== last_of(e, j, word_index)))
          still[j] = 1'b0;
      if (still == '0) begin
        if (out_data !== payload_of(e, k, word_index))
          fail($sformatf("out_data of %s word %0d: expected %h, seen %h",
                         name_of(e), word_index, payload_of(e, k, word_index), out_data));
        if (out_last !== last_of(e, k, word_index))
          fail($sformatf("out_last of %s word %0d: expected %0d, seen %0d",
                         name_of(e), word_index, last_of(e, k, word_index), out_last));
      end else
        alive = still;
      word_index++;
      words_checked++;
    end

    // status word
    if (sts_valid && sts_ready && have && allow_status(e) != '0) begin
      logic [1:0] still = allow_status(e);
      int         k = still[0] ? 0 : 1;
      for (int j = 0; j < 2; j++)
        if (still[j] && (word_index != words_of(e, j) || sts_data !== status_of(e, j)))
          still[j] = 1'b0;
      if (still == '0)
        fail($sformatf("sts_data of %s: expected %h, seen %h", name_of(e), status_of(e, k), sts_data));
      matched_enable[e.id] = still;
      status_cycle[e.id] = cycle;
      status_times.push_back($realtime);
      void'(pending.pop_front());
      word_index = 0;
      opened = 1'b0;
      codewords_checked++;
    end

    previous_out_valid = out_valid;
    previous_out_ready = out_ready;
    previous_out_data = out_data;
    previous_out_last = out_last;
    previous_sts_valid = sts_valid;
    previous_sts_ready = sts_ready;
    previous_sts_data = sts_data;
    reset_since_edge = 1'b0;
  endtask

  function automatic bit gap(input int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  initial begin
    out_ready = 1'b0;
    sts_ready = 1'b0;
    forever begin
      @(posedge clk);
      check();
      #100ps;
      out_ready = !out_stall && !gap(out_gap_percent);
      sts_ready = !sts_stall && !gap(sts_gap_percent);
    end
  end

endmodule
