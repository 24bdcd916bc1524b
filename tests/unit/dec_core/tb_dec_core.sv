// dec_core unit testbench: codewords from tests/cases/unit_dec_core against the reference model
module tb_dec_core;
  import polar_pkg::*;

  parameter int LIST_SIZE = 8;

  localparam int L             = LIST_SIZE;
  localparam int PW            = $clog2(LIST_SIZE);
  localparam int TB_W          = 7 * L + 4;
  localparam int MAX_CODEWORDS = 64;
  localparam int BEATS         = 32;
  localparam int WORDS         = 128;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // Device under test
  logic                  cw_valid;
  logic                  cw_ready;
  logic                  cw_slot;
  logic [63:0]           cw_desc;
  logic [31:0]           cw_control;
  logic                  cw_release;
  logic                  admit;
  logic                  llr_rd_en;
  logic [4:0]            llr_rd_addr;
  logic [191:0]          llr_rd_data;
  logic                  pat_req;
  logic [3:0]            pat_index;
  logic                  pat_word_valid;
  logic [3:0]            pat_word_addr;
  logic [31:0]           pat_word_data;
  logic                  pat_done;
  logic                  pat_loaded;
  logic                  tb_free;
  logic                  tb_wr_en;
  logic [6:0]            tb_wr_addr;
  logic [TB_W-1:0]       tb_wr_data;
  logic                  tb_done;
  logic [7:0]            tb_words;
  logic [L*METRIC_W-1:0] tb_metrics;
  logic [OFFSET_W-1:0]   tb_offset;
  logic [63:0]           tb_desc;
  logic [31:0]           tb_control;
  logic                  tb_error;

  dec_core #(
    .LIST_SIZE (LIST_SIZE)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .cw_valid       (cw_valid),
    .cw_ready       (cw_ready),
    .cw_slot        (cw_slot),
    .cw_desc        (cw_desc),
    .cw_control     (cw_control),
    .cw_release     (cw_release),
    .admit          (admit),
    .llr_rd_en      (llr_rd_en),
    .llr_rd_addr    (llr_rd_addr),
    .llr_rd_data    (llr_rd_data),
    .pat_req        (pat_req),
    .pat_index      (pat_index),
    .pat_word_valid (pat_word_valid),
    .pat_word_addr  (pat_word_addr),
    .pat_word_data  (pat_word_data),
    .pat_done       (pat_done),
    .pat_loaded     (pat_loaded),
    .tb_free        (tb_free),
    .tb_wr_en       (tb_wr_en),
    .tb_wr_addr     (tb_wr_addr),
    .tb_wr_data     (tb_wr_data),
    .tb_done        (tb_done),
    .tb_words       (tb_words),
    .tb_metrics     (tb_metrics),
    .tb_offset      (tb_offset),
    .tb_desc        (tb_desc),
    .tb_control     (tb_control),
    .tb_error       (tb_error)
  );

  // Cases
  logic [63:0]     desc_table    [MAX_CODEWORDS];
  logic [31:0]     control_table [MAX_CODEWORDS];
  logic [31:0]     pattern_table [MAX_CODEWORDS*16];
  logic            loaded_table  [MAX_CODEWORDS];
  logic [95:0]     llr_table     [MAX_CODEWORDS*BEATS];
  logic [127:0]    expect_table  [MAX_CODEWORDS];
  logic [TB_W-1:0] words_table   [MAX_CODEWORDS*WORDS];
  logic [7:0]      valid_table   [MAX_CODEWORDS*WORDS];
  logic [12*L-1:0] steps_table   [MAX_CODEWORDS*WORDS];
  logic [31:0]     count_table   [1];
  int              codewords;
  int              gap_chance;

  initial begin
    string directory;
    if (!$value$plusargs("cases=%s", directory)) begin
      $fatal(1, "no +cases=DIR given");
    end
    if (!$value$plusargs("gaps=%d", gap_chance)) begin
      gap_chance = 30;
    end
    $readmemh({directory, "/desc.hex"}, desc_table);
    $readmemh({directory, "/control.hex"}, control_table);
    $readmemh({directory, "/pattern.hex"}, pattern_table);
    $readmemh({directory, "/loaded.hex"}, loaded_table);
    $readmemh({directory, "/llr.hex"}, llr_table);
    $readmemh({directory, $sformatf("/expect_L%0d.hex", L)}, expect_table);
    $readmemh({directory, $sformatf("/words_L%0d.hex", L)}, words_table);
    $readmemh({directory, $sformatf("/valid_L%0d.hex", L)}, valid_table);
    $readmemh({directory, $sformatf("/steps_L%0d.hex", L)}, steps_table);
    $readmemh({directory, "/count.hex"}, count_table);
    codewords = int'(count_table[0]);
  end

  function automatic int code_length(logic [63:0] desc);
    case (desc[1:0])
      2'd1:    return 256;
      2'd2:    return 512;
      default: return 128;
    endcase
  endfunction

  // Fields of a traceback word that the model fixes: the mask, and the bits
  // and parent of every valid survivor. An invalid path may hold any bits.
  function automatic logic [TB_W-1:0] word_fields(logic [7:0] valid);
    logic [TB_W-1:0] fields;
    fields = '0;
    fields[4*L + PW*L +: 4] = 4'hf;
    for (int i = 0; i < L; i++) begin
      if (valid[i]) begin
        fields[4*i +: 4]         = 4'hf;
        fields[4*L + PW*i +: PW] = '1;
      end
    end
    return fields;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  int cycle;
  int failures = 0;
  int finished = 0;

  task automatic fail(input string message);
    $error("%s", message);
    failures++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Ingest stand-in: two LLR slots, codewords offered in order
  logic [191:0] buffer [2][16];
  logic [1:0]   slot_busy;
  int           offered;
  int           decoding;
  int           decoding_slot;
  int           released;

  always @(posedge clk) begin
    if (!rst_n) begin
      cw_valid  <= 1'b0;
      slot_busy <= '0;
      offered   <= finished;
      decoding  <= -1;
      released  <= finished;
    end else begin
      if (cw_valid && cw_ready) begin
        cw_valid      <= 1'b0;
        decoding      <= offered;
        decoding_slot <= int'(cw_slot);
        offered       <= offered + 1;
      end else if (!cw_valid && offered < codewords && !slot_busy[offered % 2] && !chance(gap_chance)) begin
        int n;
        n = code_length(desc_table[offered]);
        for (int w = 0; w < 16; w++) begin
          if (w < n / 32) begin
            buffer[offered % 2][w] <= {llr_table[offered*BEATS + w + n/32], llr_table[offered*BEATS + w]};
          end else begin
            buffer[offered % 2][w] <= {6{$urandom()}};
          end
        end
        slot_busy[offered % 2] <= 1'b1;
        cw_valid   <= 1'b1;
        cw_slot    <= 1'(offered % 2);
        cw_desc    <= desc_table[offered];
        cw_control <= control_table[offered];
      end
      if (cw_release) begin
        if (released != decoding) begin
          fail($sformatf("codeword %0d: second release", decoding));
        end
        released <= decoding + 1;
        slot_busy[decoding_slot] <= 1'b0;
        for (int w = 0; w < 16; w++) begin
          buffer[decoding_slot][w] <= {6{$urandom()}};
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && llr_rd_en) begin
      if (decoding < 0 || released > decoding || int'(llr_rd_addr[4]) != decoding_slot) begin
        fail($sformatf("LLR buffer read of slot %0d outside its codeword", llr_rd_addr[4]));
      end
      llr_rd_data <= buffer[llr_rd_addr[4]][llr_rd_addr[3:0]];
    end
  end

  // Pattern copy stand-in: 16 words in order, with gaps
  int  copy_word;
  int  copy_index;
  logic copy_active;

  always @(posedge clk) begin
    if (!rst_n) begin
      copy_active    <= 1'b0;
      pat_word_valid <= 1'b0;
      pat_done       <= 1'b0;
    end else begin
      pat_word_valid <= 1'b0;
      pat_done       <= 1'b0;
      if (cw_valid && cw_ready) begin
        copy_index <= offered;
      end
      if (pat_req && !copy_active && !pat_done) begin
        if (pat_index != desc_table[offered][5:2]) begin
          fail($sformatf("pattern index %0d, descriptor names %0d", pat_index, desc_table[offered][5:2]));
        end
        copy_active <= 1'b1;
        copy_word   <= 0;
      end else if (copy_active && !chance(gap_chance)) begin
        pat_word_valid <= 1'b1;
        pat_word_addr  <= 4'(copy_word);
        pat_word_data  <= pattern_table[copy_index*16 + copy_word];
        pat_done       <= copy_word == 15;
        pat_loaded     <= loaded_table[copy_index];
        copy_word      <= copy_word + 1;
        if (copy_word == 15) begin
          copy_active <= 1'b0;
        end
      end
      if (!pat_req && copy_active) begin
        fail("pattern request dropped during the copy");
      end
    end
  end

  // Traceback stand-in: checks every word and the end of each codeword
  int      written;
  int      start_cycle;
  int      admit_cycle;
  logic    admit_seen;
  int      worst_n512 = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      tb_free    <= 1'b1;
      written    <= 0;
      admit_seen <= 1'b0;
    end else begin
      tb_free <= chance(90);
      if (cw_ready) begin
        start_cycle <= cycle;
        written     <= 0;
        admit_seen  <= 1'b0;
      end
      if (!admit_seen && admit && !cw_ready && decoding == finished && !tb_done) begin
        admit_seen  <= 1'b1;
        admit_cycle <= cycle;
      end
      if (tb_wr_en) begin
        if (tb_wr_addr != 7'(written)) begin
          fail($sformatf("codeword %0d: word address %0d, expected %0d", decoding, tb_wr_addr, written));
        end else if ((tb_wr_data & word_fields(valid_table[decoding*WORDS + written]))
                     !== (words_table[decoding*WORDS + written] & word_fields(valid_table[decoding*WORDS + written]))) begin
          fail($sformatf("codeword %0d: word %0d is %h, expected %h", decoding, written, tb_wr_data,
                 words_table[decoding*WORDS + written]));
        end
        written <= written + 1;
      end
      if (tb_done) begin
        logic [127:0] expect_line;
        logic         error;
        int           words;
        int           n;
        int           length;
        expect_line = expect_table[decoding];
        error = expect_line[12*L + 24];
        words = int'(expect_line[12*L + 16 +: 8]);
        n = code_length(desc_table[decoding]);
        length = cycle - start_cycle;
        if (decoding != finished) begin
          fail($sformatf("done for codeword %0d, expected %0d", decoding, finished));
        end
        if (tb_error !== error || int'(tb_words) != words || written != words
            || tb_desc !== desc_table[decoding] || tb_control !== control_table[decoding]) begin
          fail($sformatf("codeword %0d: error %0d words %0d (%0d written), expected error %0d words %0d",
                 decoding, tb_error, tb_words, written, error, words));
        end
        if (!error && (tb_metrics !== expect_line[12*L-1:0] || tb_offset !== expect_line[12*L +: 16])) begin
          fail($sformatf("codeword %0d: metrics %h offset %0d, expected %h offset %0d", decoding, tb_metrics,
                 tb_offset, expect_line[12*L-1:0], expect_line[12*L +: 16]));
        end
        // Admission opens 400 cycles before the end, or at once for a short decode
        if (!error && (!admit_seen || (length > ADMIT_CYCLES + 50
                                       && (cycle - admit_cycle < ADMIT_CYCLES - 2 || cycle - admit_cycle > ADMIT_CYCLES + 1)))) begin
          fail($sformatf("codeword %0d: admit rose %0d cycles before the end", decoding, cycle - admit_cycle));
        end
        $display("codeword %0d: N=%0d A=%0d error=%0d words=%0d cycles=%0d", decoding, n,
                 desc_table[decoding][13:6], error, words, length);
        if (n == 512 && desc_table[decoding][13:6] == 8'd140 && !error) begin
          if (length > worst_n512) begin
            worst_n512 <= length;
          end
        end
        finished <= finished + 1;
      end
    end
  end

  // Path metrics after every leaf step, information or frozen
  int steps;

  always @(posedge clk) begin
    if (!rst_n || cw_ready) begin
      steps <= 0;
    end else if (dut.step_done) begin
      if (dut.metric !== steps_table[decoding*WORDS + steps]) begin
        fail($sformatf("codeword %0d: metrics after leaf %0d are %h, expected %h", decoding, steps, dut.metric,
               steps_table[decoding*WORDS + steps]));
      end
      steps <= steps + 1;
    end
  end

  // A decode starts only on a waiting codeword and a free traceback half
  logic free_before;
  logic valid_before;

  always @(posedge clk) begin
    free_before  <= tb_free;
    valid_before <= cw_valid;
    if (rst_n && cw_ready && !(free_before && valid_before)) begin
      fail("decode started without a waiting codeword and a free traceback half");
    end
  end

  // No control output is unknown after reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({cw_ready, cw_release, admit, llr_rd_en, pat_req, tb_wr_en, tb_done})) begin
      fail("control output unknown");
    end
    if (rst_n && llr_rd_en && $isunknown(llr_rd_addr)) begin
      fail("LLR read address unknown");
    end
    if (rst_n && tb_wr_en && $isunknown(tb_wr_addr)) begin
      fail("traceback address unknown");
    end
    if (rst_n && tb_done && $isunknown({tb_words, tb_error, tb_metrics, tb_offset})) begin
      fail("codeword end fields unknown");
    end
  end

  // Negative run: +unused_parent gives survivor 0 of the first information
  // leaf the parent code L, which the parent check must catch.
  initial begin
    logic [PW*L-1:0] parents;
    if ($test$plusargs("unused_parent")) begin
      if (L == 1 << PW) begin
        $fatal(1, "LIST_SIZE %0d has no unused path code", L);
      end
      @(negedge clk iff (rst_n && dut.sort_valid));
      parents = dut.sort_parent;
      parents[PW-1:0] = PW'(L);
      force dut.sort_parent = parents;
      @(posedge clk);
      #1 release dut.sort_parent;
    end
  end

  // Leaf trace
  logic trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && dut.leaf_start) begin
      $display("leaf %0d mask %h metric %h llr %h", dut.leaf_position, dut.leaf_mask, dut.metric, dut.leaf_llr);
    end
  end

  // Run
  // +resets=N asserts the reset N times at random cycles; the codeword in
  // flight is dropped and offered again.
  int resets;

  initial begin
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 0;
    end
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    for (int r = 0; r < resets; r++) begin
      repeat ($urandom_range(3000, 100)) @(posedge clk);
      $display("reset at cycle %0d, codeword %0d in flight", cycle, finished);
      rst_n = 1'b0;
      repeat ($urandom_range(4, 1)) @(posedge clk);
      rst_n = 1'b1;
    end
    wait (codewords > 0 && finished == codewords);
    repeat (5) @(posedge clk);
    $display("N=512 A=140 longest decode: %0d cycles", worst_n512);
    if (failures != 0) begin
      $fatal(1, "FAIL: %0d mismatches", failures);
    end
    $display("PASS: %0d codewords at LIST_SIZE %0d, %0d resets", codewords, L, resets);
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "timeout with %0d of %0d codewords done", finished, codewords);
  end

endmodule
