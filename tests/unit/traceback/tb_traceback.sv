// Traceback and output formatter testbench: vectors from tests/cases/unit_traceback
module tb_traceback;
  import polar_pkg::*;

  parameter int LIST_SIZE = 8;

  localparam int L             = LIST_SIZE;
  localparam int TB_W          = 7 * L + 4;
  localparam int MAX_CODEWORDS = 256;
  localparam int MAX_WORDS     = 128;
  localparam int MAX_PAYLOAD   = 5;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // dec_core side
  logic                  tb_free;
  logic                  tb_wr_en;
  logic [6:0]            tb_wr_addr;
  logic [TB_W-1:0]       tb_wr_data;
  logic                  tb_done;
  logic [7:0]            tb_words;
  logic [12*L-1:0]       tb_metrics;
  logic [15:0]           tb_offset;
  logic [63:0]           tb_desc;
  logic [31:0]           tb_control;
  logic                  tb_error;

  // between the two units
  logic                  pay_free;
  logic [3:0]            pay_we;
  logic [31:0]           pay_index;
  logic [3:0]            pay_bit;
  logic                  job_valid;
  logic                  job_ready;
  logic [2:0]            job_words;
  logic [4:0]            job_tail;
  logic [31:0]           job_status;

  // ports
  logic                  out_valid;
  logic                  out_ready;
  logic [31:0]           out_data;
  logic                  out_last;
  logic                  sts_valid;
  logic                  sts_ready;
  logic [31:0]           sts_data;
  logic                  sts_fire;

  traceback #(
    .LIST_SIZE (L)
  ) u_traceback (
    .clk        (clk),
    .rst_n      (rst_n),
    .tb_free    (tb_free),
    .tb_wr_en   (tb_wr_en),
    .tb_wr_addr (tb_wr_addr),
    .tb_wr_data (tb_wr_data),
    .tb_done    (tb_done),
    .tb_words   (tb_words),
    .tb_metrics (tb_metrics),
    .tb_offset  (tb_offset),
    .tb_desc    (tb_desc),
    .tb_control (tb_control),
    .tb_error   (tb_error),
    .pay_free   (pay_free),
    .pay_we     (pay_we),
    .pay_index  (pay_index),
    .pay_bit    (pay_bit),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_words  (job_words),
    .job_tail   (job_tail),
    .job_status (job_status)
  );

  out_fmt u_out_fmt (
    .clk        (clk),
    .rst_n      (rst_n),
    .pay_free   (pay_free),
    .pay_we     (pay_we),
    .pay_index  (pay_index),
    .pay_bit    (pay_bit),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_words  (job_words),
    .job_tail   (job_tail),
    .job_status (job_status),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .sts_data   (sts_data),
    .sts_fire   (sts_fire)
  );

  // Vectors
  int              codewords;
  logic            cw_error [MAX_CODEWORDS];
  int              cw_words [MAX_CODEWORDS];
  logic [63:0]     cw_desc [MAX_CODEWORDS];
  logic [15:0]     cw_offset [MAX_CODEWORDS];
  logic [12*L-1:0] cw_metrics [MAX_CODEWORDS];
  logic [TB_W-1:0] cw_word [MAX_CODEWORDS][MAX_WORDS];
  logic [31:0]     cw_status [MAX_CODEWORDS];
  int              cw_payload_words [MAX_CODEWORDS];
  logic [31:0]     cw_payload [MAX_CODEWORDS][MAX_PAYLOAD];

  function automatic logic [63:0] read_value(int file);
    logic [63:0] value;
    if ($fscanf(file, "%h", value) != 1) begin
      $fatal(1, "vector file ends early");
    end
    return value;
  endfunction

  task automatic load(string path);
    int file;
    int error_flag;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    codewords = 0;
    while (codewords < MAX_CODEWORDS && $fscanf(file, "%h", error_flag) == 1) begin
      cw_error[codewords] = error_flag[0];
      cw_words[codewords] = int'(read_value(file));
      cw_desc[codewords] = read_value(file);
      cw_offset[codewords] = 16'(read_value(file));
      for (int slot = 0; slot < L; slot++) begin
        cw_metrics[codewords][12 * slot +: 12] = 12'(read_value(file));
      end
      for (int word = 0; word < cw_words[codewords]; word++) begin
        cw_word[codewords][word] = TB_W'(read_value(file));
      end
      cw_status[codewords] = 32'(read_value(file));
      cw_payload_words[codewords] = int'(read_value(file));
      for (int word = 0; word < cw_payload_words[codewords]; word++) begin
        cw_payload[codewords][word] = 32'(read_value(file));
      end
      codewords++;
    end
    $fclose(file);
    if (codewords < 100) begin
      $fatal(1, "only %0d codewords read from %s", codewords, path);
    end
  endtask

  // ready pattern, 0 for always ready, else the percentage of ready cycles
  int cycle;
  int ready_percent;

  always @(negedge clk) begin
    cycle++;
    out_ready = ready_percent == 0 || $urandom_range(0, 99) < ready_percent;
    sts_ready = ready_percent == 0 || $urandom_range(0, 99) < ready_percent;
  end

  // Scoreboard
  int          expect_codeword;
  int          expect_word;
  int          errors;
  int          statuses;
  int          fires;
  logic        out_held;
  logic [32:0] out_seen;
  logic        sts_held;
  logic [31:0] sts_seen;
  int          first_word_cycle;
  int          last_word_cycle;
  int          status_cycle;
  int          word_cycles [MAX_PAYLOAD];

  task automatic fail(string message);
    $error("codeword %0d, cycle %0d: %s", expect_codeword, cycle, message);
    errors++;
  endtask

  // In a four-state run no control signal, and no out_last, may be unknown
  // once the first reset has passed.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && $isunknown({tb_free, pay_free, pay_we, job_valid, job_ready, out_valid, sts_valid, sts_fire})) begin
      fail("control output unknown after reset");
    end else if (reset_seen && $isunknown(out_last)) begin
      fail("out_last unknown after reset");
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_held <= 1'b0;
      sts_held <= 1'b0;
    end else begin
      // valid and data hold until the transfer
      if (out_held && (!out_valid || {out_last, out_data} !== out_seen)) begin
        fail("payload word changed before it was taken");
      end
      if (sts_held && (!sts_valid || sts_data !== sts_seen)) begin
        fail("status word changed before it was taken");
      end
      out_held <= out_valid && !out_ready;
      out_seen <= {out_last, out_data};
      sts_held <= sts_valid && !sts_ready;
      sts_seen <= sts_data;

      // order of payload words and status
      if (out_valid && expect_word >= cw_payload_words[expect_codeword]) begin
        fail("payload word offered while the status is due");
      end
      if (sts_valid && expect_word < cw_payload_words[expect_codeword]) begin
        fail("status offered before the last payload word was taken");
      end

      if (out_valid && out_ready && expect_word < cw_payload_words[expect_codeword]) begin
        if (out_data !== cw_payload[expect_codeword][expect_word]) begin
          fail($sformatf("payload word %0d is %h, expected %h", expect_word, out_data, cw_payload[expect_codeword][expect_word]));
        end
        if (out_last !== (expect_word == cw_payload_words[expect_codeword] - 1)) begin
          fail($sformatf("out_last is %b on word %0d", out_last, expect_word));
        end
        if (expect_word == 0) begin
          first_word_cycle <= cycle;
        end
        word_cycles[expect_word] = cycle;
        last_word_cycle <= cycle;
        expect_word++;
      end

      if (sts_valid && sts_ready) begin
        if (sts_data !== cw_status[expect_codeword]) begin
          fail($sformatf("status is %h, expected %h", sts_data, cw_status[expect_codeword]));
        end
        status_cycle <= cycle;
        statuses++;
        expect_codeword++;
        expect_word = 0;
      end

      if (sts_fire) begin
        fires++;
      end
    end
  end

  // In the dec_core stand-in a codeword starts only while tb_free is 1, its
  // words go out with random gaps, and tb_done closes it.
  logic abort;

  task automatic idle_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic write_codeword(int index, int gap_percent);
    tb_wr_en = 1'b0;
    tb_done = 1'b0;
    while (!tb_free && !abort) begin
      @(negedge clk);
    end
    for (int word = 0; word < cw_words[index] && !abort; word++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        @(negedge clk);
      end
      tb_wr_en = 1'b1;
      tb_wr_addr = 7'(word);
      tb_wr_data = cw_word[index][word];
      @(negedge clk);
      tb_wr_en = 1'b0;
      tb_wr_data = TB_W'({$urandom(), $urandom()});
    end
    if (!abort) begin
      tb_done = 1'b1;
      tb_words = 8'(cw_words[index]);
      tb_metrics = cw_metrics[index];
      tb_offset = cw_offset[index];
      tb_desc = cw_desc[index];
      tb_control = $urandom();
      tb_error = cw_error[index];
      @(negedge clk);
      tb_done = 1'b0;
      tb_metrics = '1;
      tb_desc = '1;
      tb_error = 1'b1;
    end
  endtask

  task automatic wait_outputs(int until_codeword);
    int timeout;
    timeout = 0;
    while (expect_codeword < until_codeword && timeout < 100000) begin
      @(negedge clk);
      timeout++;
    end
    if (expect_codeword < until_codeword) begin
      fail("timeout waiting for outputs");
    end
  endtask

  // The reset falls while codeword reset_at is being written and earlier
  // ones are still queued. Nothing of them may come out.
  task automatic reset_in_traffic(int reset_at);
    fork
      begin
        for (int index = 0; index < reset_at && !abort; index++) begin
          write_codeword(index, 30);
        end
      end
      begin
        while (expect_codeword < reset_at / 2) begin
          @(negedge clk);
        end
        idle_cycles($urandom_range(0, 40));
        abort = 1'b1;
      end
    join
    rst_n = 1'b0;
    tb_wr_en = 1'b0;
    tb_done = 1'b0;
    idle_cycles(1);
    if (out_valid !== 1'b0 || sts_valid !== 1'b0 || sts_fire !== 1'b0 || tb_free !== 1'b1) begin
      fail("outputs not cleared by the reset");
    end
    idle_cycles(3);
    expect_codeword = reset_at;
    expect_word = 0;
    abort = 1'b0;
    rst_n = 1'b1;
  endtask

  initial begin
    string path;
    int    reset_at;
    int    measured;
    int    done_cycle;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    load(path);

    rst_n = 1'b0;
    tb_wr_en = 1'b0;
    tb_done = 1'b0;
    tb_wr_addr = '0;
    tb_wr_data = '0;
    tb_words = '0;
    tb_metrics = '0;
    tb_offset = '0;
    tb_desc = '0;
    tb_control = '0;
    tb_error = 1'b0;
    ready_percent = 50;
    abort = 1'b0;
    cycle = 0;
    errors = 0;
    statuses = 0;
    fires = 0;
    expect_codeword = 0;
    expect_word = 0;
    idle_cycles(5);
    rst_n = 1'b1;

    // reset in mid-traffic, with back-pressure
    reset_at = 24;
    reset_in_traffic(reset_at);
    statuses = 0;
    fires = 0;

    // the rest under changing back-pressure, all but the last codeword
    fork
      begin
        for (int index = reset_at; index < codewords - 1; index++) begin
          write_codeword(index, $urandom_range(0, 1) == 0 ? 0 : 60);
        end
      end
      begin
        while (expect_codeword < codewords - 1) begin
          ready_percent = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(5, 95);
          idle_cycles($urandom_range(20, 400));
        end
      end
    join
    wait_outputs(codewords - 1);

    // full-size codeword alone, consumer always ready, for the cycle count
    ready_percent = 0;
    idle_cycles(4);
    write_codeword(codewords - 1, 0);
    done_cycle = cycle;
    wait_outputs(codewords);
    idle_cycles(4);

    measured = codewords - reset_at;
    for (int word = 1; word < cw_payload_words[codewords - 1]; word++) begin
      if (word_cycles[word] != word_cycles[word - 1] + 1) begin
        fail("payload words of a ready consumer are not back to back");
      end
    end
    if (fires != statuses) begin
      fail($sformatf("%0d sts_fire pulses for %0d status words", fires, statuses));
    end
    if (statuses != measured) begin
      fail($sformatf("%0d status words after the reset, expected %0d", statuses, measured));
    end

    $display("FIGURE traceback_L%0d_k%0d_first_word_cycles %0d", L, (cw_desc[codewords - 1][13:6] + 24), first_word_cycle - done_cycle);
    $display("FIGURE traceback_L%0d_k%0d_status_cycles %0d", L, (cw_desc[codewords - 1][13:6] + 24), status_cycle - done_cycle);
    $display("traceback L=%0d: %0d codewords checked (%0d before the reset), %0d cycles", L, statuses, reset_at, cycle);
    if (errors == 0) begin
      $display("%0d passed, 0 failed", statuses);
    end else begin
      $display("%0d passed, %0d failed", statuses - errors, errors);
      $fatal(1, "FAIL");
    end
    $finish;
  end

  // pass lengths of the last codeword, from the traceback's own state
  int state_cycles [8];

  always @(posedge clk) begin
    if (rst_n && expect_codeword == codewords - 1 && ready_percent == 0) begin
      state_cycles[int'(u_traceback.state)]++;
    end
  end

  final begin
    $display("traceback L=%0d, last codeword: pass 1 %0d, check and scan %0d, pass 2 %0d, job %0d cycles", L,
             state_cycles[1], state_cycles[2] + state_cycles[3], state_cycles[5], state_cycles[6]);
  end

endmodule
