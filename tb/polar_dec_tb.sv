// Self-checking top-level testbench of polar_dec
module polar_dec_tb;

  import polar_tb_pkg::*;

  localparam int MAX_CODEWORDS = 1024;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_WORDS = 8192;
  localparam int LATENCY_LIMIT = 2600;
  localparam int SETTLE_RING_CYCLES = 30;
  localparam int RESET_MIN_PS = 40000;

  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_PAT_VALID = 10'h003;
  localparam logic [9:0] ADDRESS_PATTERN = 10'h100;

  // CONTROL bit 0 in a pass: as the base bench writes it, always clear, or set
  localparam int MODE_BASE = 0;
  localparam int MODE_CLEAR = 1;
  localparam int MODE_SET = 2;

  // clocks
  real    core_period_ns;
  real    ring_period_ns;
  longint core_period_ps;
  longint ring_period_ps;
  longint core_start_ps;
  longint ring_start_ps;
  logic   core_clk = 1'b0;
  logic   ring_clk = 1'b0;
  longint cycle = 0;

  // resets start released, so that the first assertion is an edge
  logic   core_rst_n = 1'b1;
  logic   ring_rst_n = 1'b1;
  int     core_edges_since_release = 0;
  bit     monitors_armed = 1'b0;

  // ports
  logic        desc_valid;
  logic        desc_ready;
  logic [63:0] desc_data;
  logic        llr_valid;
  logic        llr_ready;
  logic [95:0] llr_data;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic        out_last;
  logic        sts_valid;
  logic        sts_ready;
  logic [31:0] sts_data;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;

  polar_dec dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last),
    .sts_valid      (sts_valid),
    .sts_ready      (sts_ready),
    .sts_data       (sts_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  llr_source u_source (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .cycle      (cycle),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data)
  );

  result_checker u_checker (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .cycle     (cycle),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .sts_valid (sts_valid),
    .sts_ready (sts_ready),
    .sts_data  (sts_data)
  );

  ring_master u_ring (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // run state
  string  test_name;
  int     seed;
  int     errors = 0;
  int     checks = 0;
  int     busy_checks = 0;
  longint last_core_reset_cycle = 0;
  bit     consumer_stalled = 1'b0;
  int     next_id = 0;
  int     codewords_queued = 0;
  int     codewords_dropped = 0;
  bit     n512_id[int];
  int     workload_first_id = -1;
  int     workload_last_id = -1;
  bit     done = 1'b0;

  // final revision
  int     revision = 0;
  int     mode = MODE_BASE;
  string  pass_modes[$];
  string  extra_tests[$];
  bit     print_cycles = 1'b0;
  bit     compare_cycles = 1'b0;

  // case set
  string       cases_root;
  int          list_size = 0;
  bit          size_checked = 1'b0;
  logic [3:0]  size_memory [0:0];
  logic [95:0] set_tag;
  string       set_files[7] = '{"count.hex", "list_size.hex", "desc.hex", "llr.hex", "sts.hex", "stop.hex", "out.hex"};
  logic [31:0] count_memory [0:2];
  logic [15:0] loaded_memory [0:0];
  logic [31:0] pattern_memory [0:255];
  logic [63:0] desc_memory [0:MAX_CODEWORDS-1];
  logic [95:0] llr_memory [0:MAX_BEATS-1];
  logic [31:0] out_memory [0:MAX_WORDS-1];
  logic        last_memory [0:MAX_WORDS-1];
  logic [31:0] sts_memory [0:MAX_CODEWORDS-1];
  int          codeword_count;
  int          beat_count;
  int          word_count;
  logic [15:0] set_loaded;
  int          beat_offset [MAX_CODEWORDS];
  int          word_offset [MAX_CODEWORDS];
  int          word_total [MAX_CODEWORDS];

  // the same set expected with CONTROL bit 0 set
  bit          set_on_loaded = 1'b0;
  logic [63:0] desc_on_memory [0:MAX_CODEWORDS-1];
  logic [95:0] llr_on_memory [0:MAX_BEATS-1];
  logic [31:0] out_on_memory [0:MAX_WORDS-1];
  logic        last_on_memory [0:MAX_WORDS-1];
  logic [31:0] sts_on_memory [0:MAX_CODEWORDS-1];
  logic [15:0] stop_memory [0:MAX_CODEWORDS-1];
  int          word_offset_on [MAX_CODEWORDS];
  int          word_total_on [MAX_CODEWORDS];

  // pattern valid bits as the bench expects the block to hold them
  logic [15:0] valid_model = '0;
  bit          dropped_model = 1'b0;

  // Errors are counted by kind (the text without its digits), and only the first three of a kind print.
  int error_kinds[string];

  task automatic fail(input string text);
    string kind = "";
    for (int i = 0; i < text.len() && kind.len() < 48; i++)
      if (text[i] < "0" || text[i] > "9")
        kind = {kind, string'(text[i])};
    errors++;
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3)
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic note(input string text);
    $display("NOTE %0t cycle %0d: %s", $realtime, cycle, text);
  endtask

  // asynchronous events

  // $realtime loses its fraction when cast straight to an integer in the simulator, so it is copied first.
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit near_edge(input longint t, input longint start, input longint period);
    longint phase;
    if (t < start)
      return 1'b0;
    phase = (t - start) % period;
    return phase < 3 || phase > period - 3;
  endfunction

  // moves an asynchronous event off both clocks' rising edges
  task automatic wait_until_ps(input longint t);
    while (near_edge(t, core_start_ps, core_period_ps) || near_edge(t, ring_start_ps, ring_period_ps))
      t += 5;
    if (t > now_ps())
      #((t - now_ps()) * 1ps);
  endtask

  function automatic void split_list(input string text, ref string items[$]);
    int start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > start)
          items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    string text;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.909;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = 5.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    if (!$value$plusargs("revision=%d", revision))
      revision = 0;
    if ($value$plusargs("pruning=%s", text))
      split_list(text, pass_modes);
    if ($value$plusargs("extra=%s", text))
      split_list(text, extra_tests);
    print_cycles = $test$plusargs("print_cycles");
    compare_cycles = $test$plusargs("compare_cycles");
    void'($urandom(seed));
    core_period_ps = longint'(core_period_ns * 1000.0);
    ring_period_ps = longint'(ring_period_ns * 1000.0);
    core_start_ps = 100 + longint'($urandom_range(int'(core_period_ps)));
    ring_start_ps = 100 + longint'($urandom_range(int'(ring_period_ps)));
  end

  initial begin
    #1ps;
    #((core_start_ps - 1) * 1ps);
    forever begin
      core_clk = 1'b1;
      #((core_period_ps / 2) * 1ps);
      core_clk = 1'b0;
      #((core_period_ps - core_period_ps / 2) * 1ps);
    end
  end

  initial begin
    #1ps;
    #((ring_start_ps - 1) * 1ps);
    forever begin
      ring_clk = 1'b1;
      #((ring_period_ps / 2) * 1ps);
      ring_clk = 1'b0;
      #((ring_period_ps - ring_period_ps / 2) * 1ps);
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // core reset monitor

  task automatic check_core_outputs_low(input string when);
    if (desc_ready !== 1'b0 || llr_ready !== 1'b0 || out_valid !== 1'b0 || sts_valid !== 1'b0)
      fail($sformatf("%s: desc_ready %b llr_ready %b out_valid %b sts_valid %b, all must be 0",
                     when, desc_ready, llr_ready, out_valid, sts_valid));
  endtask

  always @(negedge core_rst_n) begin
    core_edges_since_release = 0;
    #1ps;
    if (monitors_armed)
      check_core_outputs_low("at the assertion of core_rst_n");
  end

  // Outputs stay 0 up to the third edge after the release: two synchronizer
  // stages, then the output registers, which reset to 0.
  always @(posedge core_clk) begin
    if (monitors_armed && !core_rst_n)
      check_core_outputs_low("while core_rst_n is low");
    else if (monitors_armed && core_edges_since_release < 3)
      check_core_outputs_low($sformatf("at edge %0d after the release of core_rst_n", core_edges_since_release + 1));
    if (core_rst_n)
      core_edges_since_release++;
  end

  // busy as STATUS defines it: a codeword taken whose status has not been sent
  bit busy_trace[$];

  always @(posedge core_clk)
    busy_trace.push_back(u_checker.pending.size() != 0 && u_source.desc_taken.exists(u_checker.pending[0].id));

  // watchdog
  longint progress_cycle = 0;
  longint progress_mark = 0;
  longint cycle_limit = 400000;

  initial begin
    longint mark;
    forever begin
      @(posedge core_clk);
      mark = longint'(u_checker.words_checked) + u_checker.codewords_checked + u_source.beats_taken
             + u_source.descriptors_taken + u_ring.frames_sent;
      if (mark != progress_mark) begin
        progress_mark = mark;
        progress_cycle = cycle;
      end
      if (!done && (cycle - progress_cycle > 50000 || cycle > cycle_limit)) begin
        fail($sformatf("watchdog: %0d codewords outstanding, %0d beats and %0d descriptors not taken",
                       u_checker.pending.size(), u_source.beat_queue.size(), u_source.desc_queue.size()));
        finish_run();
      end
    end
  end

  // case sets

  function automatic int beats_of(input logic [1:0] length);
    return length == 2'd1 ? 16 : length == 2'd2 ? 32 : 8;
  endfunction

  function automatic int n_of(input logic [1:0] length);
    return length == 2'd0 ? 128 : length == 2'd1 ? 256 : length == 2'd2 ? 512 : 0;
  endfunction

  function automatic int information_count(input int pattern, input int n);
    int count = 0;
    for (int w = 0; w < n / 32; w++)
      count += $countones(pattern_memory[16 * pattern + w]);
    return count;
  endfunction

  // Error kind by the interface rules: 0 none, 1 length, 2 payload size, 3 pattern not loaded, 4 count.
  function automatic int error_kind(input int index, input logic [15:0] loaded);
    logic [63:0] d = desc_memory[index];
    int a_len = int'(d[13:6]);
    if (d[1:0] == 2'd3)
      return 1;
    if (a_len < 12 || a_len > 140)
      return 2;
    if (!loaded[d[5:2]])
      return 3;
    if (information_count(int'(d[5:2]), n_of(d[1:0])) != a_len + 24)
      return 4;
    return 0;
  endfunction

  // Set and pattern loads run in one process of their own, because the
  // simulator expands a task at every call, and the bench's build time
  // grows with the size of its main process.
  event        load_go;
  bit          load_patterns_next;
  string       load_name;
  string       load_on_name;
  logic [15:0] load_mask;
  int          load_gap;
  int          load_foreign;
  int          loads_done = 0;

  task automatic load_set(input string name, input string on_name = "");
    int done_before = loads_done;
    load_patterns_next = 1'b0;
    load_name = name;
    load_on_name = on_name;
    -> load_go;
    wait (loads_done != done_before);
  endtask

  task automatic load_patterns(input logic [15:0] mask, input int gap_percent = 0, input int foreign_percent = 0);
    int done_before = loads_done;
    load_patterns_next = 1'b1;
    load_mask = mask;
    load_gap = gap_percent;
    load_foreign = foreign_percent;
    -> load_go;
    wait (loads_done != done_before);
  endtask

  initial
    forever begin
      @(load_go);
      if (load_patterns_next)
        run_load_patterns(load_mask, load_gap, load_foreign);
      else
        run_load_set(load_name, load_on_name);
      loads_done++;
    end

  task automatic run_load_set(input string name, input string on_name);
    string directory = {cases_root, "/", name, "/"};
    int    beats = 0;
    int    words = 0;

    set_tag = '0;
    for (int i = 0; i < name.len(); i++)
      set_tag = {set_tag[87:0], name[i]};
    count_memory[0] = 0;
    count_memory[1] = 0;
    count_memory[2] = 0;
    $readmemh({directory, "count.hex"}, count_memory);
    codeword_count = int'(count_memory[0]);
    beat_count = int'(count_memory[1]);
    word_count = int'(count_memory[2]);
    if (codeword_count == 0 || codeword_count > MAX_CODEWORDS || beat_count > MAX_BEATS || word_count > MAX_WORDS) begin
      fail($sformatf("set %s: counts %0d %0d %0d empty or beyond the bench's arrays",
                     name, codeword_count, beat_count, word_count));
      finish_run();
    end
    $readmemh({directory, "patterns.hex"}, pattern_memory);
    $readmemh({directory, "loaded.hex"}, loaded_memory);
    $readmemh({directory, "desc.hex"}, desc_memory, 0, codeword_count - 1);
    $readmemh({directory, "llr.hex"}, llr_memory, 0, beat_count - 1);
    $readmemh({directory, "sts.hex"}, sts_memory, 0, codeword_count - 1);
    if (word_count > 0) begin
      $readmemh({directory, "out.hex"}, out_memory, 0, word_count - 1);
      $readmemh({directory, "last.hex"}, last_memory, 0, word_count - 1);
    end
    set_loaded = loaded_memory[0];

    // Every set of a run must be written for one LIST_SIZE, and the block must report it in ID.
    size_memory[0] = '0;
    $readmemh({directory, "list_size.hex"}, size_memory);
    if (size_memory[0] < 4'd4 || size_memory[0] > 4'd8) begin
      fail($sformatf("set %s: LIST_SIZE %0d in list_size.hex, 4 to 8 expected", name, size_memory[0]));
      finish_run();
    end
    if (list_size != 0 && int'(size_memory[0]) != list_size)
      fail($sformatf("set %s is written for LIST_SIZE %0d, the sets before it for %0d", name, size_memory[0], list_size));
    list_size = int'(size_memory[0]);
    if (!size_checked) begin
      logic [31:0] value;
      size_checked = 1'b1;
      read_register(ADDRESS_ID, value);
      checks++;
      if (value !== id_value())
        fail($sformatf("ID reads %h, expected %h: revision %0d, and the case sets are written for LIST_SIZE %0d",
                       value, id_value(), revision, list_size));
    end

    // offsets, and the set against the interface rules
    for (int i = 0; i < codeword_count; i++) begin
      logic [63:0] d = desc_memory[i];
      bit          error = error_kind(i, set_loaded) != 0;
      beat_offset[i] = beats;
      word_offset[i] = words;
      word_total[i] = error ? 0 : (int'(d[13:6]) + 31) / 32;
      beats += beats_of(d[1:0]);
      words += word_total[i];
      if (sts_memory[i][9] != error)
        fail($sformatf("set %s #%0d: error flag %0d in sts.hex, %0d by the descriptor rules",
                       name, i, sts_memory[i][9], error));
      if (sts_memory[i][7:0] != d[37:30])
        fail($sformatf("set %s #%0d: tag %h in sts.hex, descriptor tag %h", name, i, sts_memory[i][7:0], d[37:30]));
      for (int w = 0; w < word_total[i]; w++)
        if (word_offset[i] + w < word_count && last_memory[word_offset[i] + w] != (w == word_total[i] - 1))
          fail($sformatf("set %s #%0d: last.hex flag of word %0d is %0d", name, i, w,
                         last_memory[word_offset[i] + w]));
    end
    if (beats != beat_count || words != word_count)
      fail($sformatf("set %s: %0d beats and %0d words by the descriptors, count.hex gives %0d and %0d",
                     name, beats, words, beat_count, word_count));
    note($sformatf("set %s: %0d codewords, %0d beats, %0d payload words, patterns %h, LIST_SIZE %0d",
                   name, codeword_count, beat_count, word_count, set_loaded, list_size));

    set_on_loaded = 1'b0;
    if (mode != MODE_BASE)
      load_on_set(on_name == "" ? {"dcrc_", name} : on_name);
  endtask

  // The set with CONTROL bit 0 set must hold the same stimulus.
  task automatic load_on_set(input string name);
    string       directory = {cases_root, "/", name, "/"};
    logic [31:0] counts [0:2];
    logic [3:0]  size [0:0];
    int          words = 0;
    int          file;

    foreach (set_files[i]) begin
      file = $fopen({directory, set_files[i]}, "r");
      if (file == 0) begin
        fail($sformatf("set %s: cannot read %s", name, set_files[i]));
        finish_run();
      end
      $fclose(file);
    end
    counts[0] = 0;
    counts[1] = 0;
    counts[2] = 0;
    $readmemh({directory, "count.hex"}, counts);
    size[0] = '0;
    $readmemh({directory, "list_size.hex"}, size);
    if (int'(counts[0]) != codeword_count || int'(counts[1]) != beat_count || counts[2] > MAX_WORDS) begin
      fail($sformatf("set %s: counts %0d %0d %0d against %0d codewords and %0d beats", name,
                     counts[0], counts[1], counts[2], codeword_count, beat_count));
      finish_run();
    end
    if (int'(size[0]) != list_size)
      fail($sformatf("set %s is written for LIST_SIZE %0d, the sets before it for %0d", name, size[0], list_size));
    $readmemh({directory, "desc.hex"}, desc_on_memory, 0, codeword_count - 1);
    $readmemh({directory, "llr.hex"}, llr_on_memory, 0, beat_count - 1);
    $readmemh({directory, "sts.hex"}, sts_on_memory, 0, codeword_count - 1);
    $readmemh({directory, "stop.hex"}, stop_memory, 0, codeword_count - 1);
    if (counts[2] > 0) begin
      $readmemh({directory, "out.hex"}, out_on_memory, 0, int'(counts[2]) - 1);
      $readmemh({directory, "last.hex"}, last_on_memory, 0, int'(counts[2]) - 1);
    end
    for (int b = 0; b < beat_count; b++)
      if (llr_on_memory[b] !== llr_memory[b]) begin
        fail($sformatf("set %s: LLR beat %0d differs from the set with the enable clear", name, b));
        break;
      end

    for (int i = 0; i < codeword_count; i++) begin
      logic [31:0] status = sts_on_memory[i];
      bit          early = status[10];
      if (desc_on_memory[i] !== desc_memory[i])
        fail($sformatf("set %s #%0d: descriptor %h, %h with the enable clear", name, i, desc_on_memory[i], desc_memory[i]));
      if (status[9] != sts_memory[i][9] || status[7:0] != sts_memory[i][7:0])
        fail($sformatf("set %s #%0d: status %h against %h with the enable clear", name, i, status, sts_memory[i]));
      if (early && (status[8] || status[9] || status[31:16] != 16'd0))
        fail($sformatf("set %s #%0d: early stop with status %h", name, i, status));
      if (early != (stop_memory[i] != 16'hffff))
        fail($sformatf("set %s #%0d: stop leaf %h against status %h", name, i, stop_memory[i], status));
      word_offset_on[i] = words;
      word_total_on[i] = early ? 0 : word_total[i];
      words += word_total_on[i];
      for (int w = 0; w < word_total_on[i]; w++)
        if (word_offset_on[i] + w < int'(counts[2]) && last_on_memory[word_offset_on[i] + w] != (w == word_total_on[i] - 1))
          fail($sformatf("set %s #%0d: last.hex flag of word %0d", name, i, w));
    end
    if (words != int'(counts[2]))
      fail($sformatf("set %s: %0d words by the status words, count.hex gives %0d", name, words, counts[2]));
    set_on_loaded = 1'b1;
    note($sformatf("set %s: %0d payload words with CONTROL bit 0 set", name, counts[2]));
  endtask

  // payload words that the tests count on, by the enable of the pass
  function automatic int words_expected(input int index);
    return mode == MODE_SET ? word_total_on[index] : word_total[index];
  endfunction

  // Queues codeword index of the set. With unloaded set, the block holds no
  // valid pattern for it, so only an error status is expected.
  task automatic queue_codeword(input int index, input bit unloaded = 1'b0);
    expect_t     e;
    logic [63:0] d = desc_memory[index];
    int          beats = beats_of(d[1:0]);

    e = '0;
    e.id = next_id;
    e.index = index;
    e.set_name = set_tag;
    e.n512 = d[1:0] == 2'd2;
    if (unloaded) begin
      e.words = '0;
      e.status = {16'h0000, 5'b00000, 1'b0, 1'b1, 1'b0, d[37:30]};
    end else begin
      e.words = 3'(word_total[index]);
      for (int w = 0; w < word_total[index]; w++) begin
        e.payload[w] = out_memory[word_offset[index] + w];
        e.last[w] = last_memory[word_offset[index] + w];
      end
      e.status = sts_memory[index];
    end
    e.words_on = e.words;
    e.last_on = e.last;
    e.payload_on = e.payload;
    e.status_on = e.status;
    if (set_on_loaded && !unloaded) begin
      e.words_on = 3'(word_total_on[index]);
      e.last_on = '0;
      e.payload_on = '0;
      for (int w = 0; w < word_total_on[index]; w++) begin
        e.payload_on[w] = out_on_memory[word_offset_on[index] + w];
        e.last_on[w] = last_on_memory[word_offset_on[index] + w];
      end
      e.status_on = sts_on_memory[index];
    end
    if (e.n512)
      n512_id[next_id] = 1'b1;
    u_checker.push(e);
    u_source.push_desc(next_id, d);
    for (int b = 0; b < beats; b++)
      u_source.push_beat(next_id, llr_memory[beat_offset[index] + b], b == beats - 1);
    next_id++;
    codewords_queued++;
  endtask

  task automatic wait_checked();
    while (u_checker.pending.size() != 0)
      @(posedge core_clk);
  endtask

  // nothing may come out while nothing is outstanding
  task automatic quiet(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic settle();
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
  endtask

  // ring registers

  task automatic read_register(input logic [9:0] address, output logic [31:0] value);
    bit ok;
    u_ring.read(address, value, ok);
    if (!ok)
      fail($sformatf("read of %h lost", address));
  endtask

  task automatic check_register(input string name, input logic [9:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    read_register(address, value);
    checks++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, value, expected, mask));
  endtask

  function automatic logic [31:0] id_value();
    return {16'h5044, 4'(revision), 4'(list_size), 8'h01};
  endfunction

  function automatic logic [31:0] status_value(input bit busy);
    return {14'd0, dropped_model, busy, 16'(u_checker.status_times.size())};
  endfunction

  // STATUS when idle and settled; the read clears the dropped bit
  task automatic check_status_idle(input string when);
    check_register({"STATUS ", when}, ADDRESS_STATUS, status_value(1'b0));
    busy_checks++;
    dropped_model = 1'b0;
  endtask

  task automatic write_pattern_word(input int pattern, input int word, input logic [31:0] data);
    u_ring.write(ADDRESS_PATTERN + 10'(16 * pattern + word), data);
  endtask

  task automatic write_pattern(input int pattern);
    for (int w = 0; w < 16; w++)
      write_pattern_word(pattern, w, pattern_memory[16 * pattern + w]);
  endtask

  // A frame for another station, which must pass with hops one less, or unchanged.
  task automatic foreign_frame();
    int choice = $urandom_range(3);
    logic [3:0] hops = 4'($urandom_range(1, 15));
    logic [1:0] kind = choice == 0 ? 2'd1 : choice == 1 ? 2'd2 : choice == 2 ? 2'd3 : 2'd0;
    if (kind == 2'd3 || kind == 2'd0)
      hops = 4'($urandom_range(15));
    void'(u_ring.send(kind, hops, 10'($urandom()), $urandom()));
  endtask

  // Loads the patterns of mask, clears the others, and waits until PAT_VALID shows it.
  task automatic run_load_patterns(input logic [15:0] mask, input int gap_percent, input int foreign_percent);
    if (mode == MODE_SET)
      write_control(32'h0000_0001);
    u_ring.gap_percent = gap_percent;
    for (int p = 0; p < 16; p++) begin
      if (mask[p])
        write_pattern(p);
      else
        write_pattern_word(p, 0, pattern_memory[16 * p]);
      if (foreign_percent > 0 && $urandom_range(99) < foreign_percent)
        foreign_frame();
    end
    u_ring.drain();
    u_ring.gap_percent = 0;
    valid_model = mask;
    settle();
    check_register("PAT_VALID after a load", ADDRESS_PAT_VALID, {16'h0000, mask});
  endtask

  task automatic run_set(input string name);
    load_set(name);
    load_patterns(set_loaded);
    for (int i = 0; i < codeword_count; i++)
      queue_codeword(i);
    wait_checked();
  endtask

  // resets

  task automatic flush_core_side();
    codewords_dropped += u_checker.pending.size();
    u_source.flush();
    u_checker.flush();
    valid_model = '0;
  endtask

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    last_core_reset_cycle = cycle;
    flush_core_side();
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 1'b0;
    dropped_model = 1'b0;
  endtask

  // releases take place 50 ps after a core_clk edge, ahead of the bench's drive slot
  task automatic release_core_reset();
    @(posedge core_clk);
    wait_until_ps(now_ps() + 50);
    core_rst_n = 1'b1;
  endtask

  task automatic release_ring_reset();
    @(posedge ring_clk);
    wait_until_ps(now_ps() + 50);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ring_active();
    while (!u_ring.station_active())
      @(posedge ring_clk);
  endtask

  // The start state is random: junk on every input, then both resets.
  task automatic start_up(input longint reset_ps);
    longint start_ps;

    u_source.junk = 1'b1;
    u_ring.junk = 1'b1;
    u_checker.out_gap_percent = 50;
    u_checker.sts_gap_percent = 50;
    repeat ($urandom_range(3, 20)) @(posedge core_clk);
    wait_until_ps(now_ps() + longint'($urandom_range(int'(core_period_ps) - 1)));
    monitors_armed = 1'b1;
    u_checker.armed = 1'b1;
    u_ring.armed = 1'b1;
    start_ps = now_ps();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    u_source.junk = 1'b0;
    u_ring.junk = 1'b0;
    wait_until_ps(start_ps + reset_ps);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    u_checker.out_gap_percent = 0;
    u_checker.sts_gap_percent = 0;
    wait_ring_active();
    repeat (4) @(posedge core_clk);
  endtask

  // figures and verdict

  // latency and interval of the 512-LLR codewords queued as ids first to last - 1
  task automatic report_figures(input int first, input int last, input string prefix);
    int      max_latency = -1;
    int      worst_id = -1;
    int      measured = 0;
    longint  latency;
    real     interval = 0.0;

    foreach (n512_id[id])
      if (id >= first && id < last && u_source.last_beat_cycle.exists(id) && u_checker.status_cycle.exists(id)) begin
        latency = u_checker.status_cycle[id] - u_source.last_beat_cycle[id];
        measured++;
        if (latency > max_latency) begin
          max_latency = int'(latency);
          worst_id = id;
        end
      end
    if (!consumer_stalled) begin
      if (measured == 0)
        fail("no 512-LLR codeword was measured");
      else begin
        $display("FIGURE %sn512_latency_cycles %0d", prefix, max_latency);
        if (max_latency > LATENCY_LIMIT)
          fail($sformatf("512-LLR latency %0d cycles exceeds %0d: codeword id %0d, descriptor taken at cycle %0d, last beat at %0d, status at %0d",
                         max_latency, LATENCY_LIMIT, worst_id, u_source.desc_taken_cycle[worst_id],
                         u_source.last_beat_cycle[worst_id], u_checker.status_cycle[worst_id]));
      end
    end
    if (workload_last_id > workload_first_id && workload_first_id >= first && workload_last_id < last) begin
      if (!u_checker.status_cycle.exists(workload_first_id) || !u_checker.status_cycle.exists(workload_last_id))
        fail("the back-to-back 512-LLR segment did not finish");
      else begin
        interval = real'(u_checker.status_cycle[workload_last_id] - u_checker.status_cycle[workload_first_id])
                   / real'(workload_last_id - workload_first_id);
        $display("FIGURE %sn512_interval_cycles %0d", prefix, int'(interval + 0.5));
        if (interval > real'(LATENCY_LIMIT))
          fail($sformatf("512-LLR interval %0.1f cycles exceeds %0d", interval, LATENCY_LIMIT));
      end
    end
  endtask

  task automatic finish_run();
    int total_errors;

    done = 1'b1;
    if (u_checker.pending.size() != 0)
      fail($sformatf("%0d codewords never finished", u_checker.pending.size()));
    if (u_checker.codewords_checked == 0)
      fail("no codeword was checked");
    if (u_checker.codewords_checked + codewords_dropped != codewords_queued)
      fail($sformatf("%0d codewords queued, %0d checked, %0d dropped by resets",
                     codewords_queued, u_checker.codewords_checked, codewords_dropped));

    foreach (error_kinds[kind])
      if (error_kinds[kind] > 3)
        $display("ERROR %0d more of: %s", error_kinds[kind] - 3, kind);
    total_errors = errors + u_source.errors + u_checker.errors + u_ring.errors;
    $display("SUMMARY test %s seed %0d: %0d codewords checked (%0d payload words), %0d dropped by resets, %0d ring frames and %0d flits checked, %0d register checks (%0d of busy), %0d cycles, %0d errors",
             test_name, seed, u_checker.codewords_checked, u_checker.words_checked, codewords_dropped,
             u_ring.frames_checked, u_ring.flits_checked, checks, busy_checks, cycle, total_errors);
    if (total_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // main

  task automatic run_test(input string name);
    case (name)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "backpressure": test_backpressure();
      "ring":         test_ring();
      "errors":       test_errors();
      "noise": begin
        run_set("noise");
        run_set("strong");
      end
      "ties": begin
        run_set("ties");
        run_set("dense");
      end
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "resets":       test_resets();
      "sweep":        test_sweep();
      "blind":        test_blind();
      "switch":       test_switch();
      "race":         test_race();
      "release":      test_release();
      default:        fail({"unknown test ", name});
    endcase
    u_ring.drain();
    quiet(500);
  endtask

  task automatic set_mode(input string name);
    if (name == "clear")
      mode = MODE_CLEAR;
    else if (name == "set")
      mode = MODE_SET;
    else begin
      fail({"unknown pruning mode ", name});
      finish_run();
    end
    u_checker.need_enable = mode == MODE_SET;
  endtask

  initial begin
    longint reset_ps;
    int     first_id;
    string  step_tests[$];
    string  step_modes[$];
    $timeformat(-9, 3, " ns", 0);
    #2ps;
    reset_ps = test_name == "resets" ? RESET_MIN_PS : RESET_MIN_PS + longint'($urandom_range(40000));

    // One call of run_test for every step, because the simulator expands
    // each call of a test in place and the build time grows with that.
    if (pass_modes.size() == 0) begin
      step_tests.push_back(test_name);
      step_modes.push_back("");
    end
    foreach (pass_modes[p]) begin
      step_tests.push_back(test_name);
      step_modes.push_back(pass_modes[p]);
    end
    foreach (extra_tests[t]) begin
      step_tests.push_back(extra_tests[t]);
      step_modes.push_back("set");
    end
    cycle_limit *= step_tests.size();

    start_up(reset_ps);
    foreach (step_tests[p]) begin
      if (p > 0)
        restart();
      if (step_modes[p] != "")
        set_mode(step_modes[p]);
      first_id = next_id;
      run_test(step_tests[p]);
      if (p < step_tests.size() - extra_tests.size())
        report_figures(first_id, next_id, mode == MODE_SET ? "dcrc_" : "");
      if (p == 0)
        cycle_records(next_id);
    end
    finish_run();
  end

  // register checks that allow for the lag of the ring-side copies

  function automatic int status_count_at(input realtime t);
    int count = 0;
    foreach (u_checker.status_times[i])
      if (u_checker.status_times[i] <= t)
        count++;
    return count;
  endfunction

  // The copies may lag by 300 ns. Busy is judged only where it held over all of that.
  localparam int LAG_CYCLES = 330;

  task automatic check_status_window(input string when);
    realtime     start = $realtime;
    longint      first = cycle - LAG_CYCLES;
    logic [31:0] value;
    int          low;
    int          high;
    bit          steady = 1'b1;

    read_register(ADDRESS_STATUS, value);
    low = status_count_at(start - 300.0);
    high = u_checker.status_times.size();
    checks++;
    if (int'(value[15:0]) < low || int'(value[15:0]) > high)
      fail($sformatf("STATUS %s: count %0d, expected %0d to %0d", when, value[15:0], low, high));
    if (value[17] !== dropped_model)
      fail($sformatf("STATUS %s: dropped bit %0d, expected %0d", when, value[17], dropped_model));
    if (first < 0 || first < last_core_reset_cycle)
      steady = 1'b0;
    for (longint c = first; steady && c < busy_trace.size(); c++)
      steady = busy_trace[c] == busy_trace[busy_trace.size() - 1];
    if (steady) begin
      busy_checks++;
      if (value[16] !== busy_trace[busy_trace.size() - 1])
        fail($sformatf("STATUS %s: busy %0d, expected %0d", when, value[16], busy_trace[busy_trace.size() - 1]));
    end
    if (value[31:18] !== '0)
      fail($sformatf("STATUS %s: reserved bits %h", when, value[31:18]));
    dropped_model = 1'b0;
  endtask

  function automatic int find_codeword(input int length, input int min_words);
    for (int i = 0; i < codeword_count; i++)
      if ((length < 0 || int'(desc_memory[i][1:0]) == length) && error_kind(i, set_loaded) == 0
          && words_expected(i) >= min_words)
        return i;
    return -1;
  endfunction

  function automatic int pattern_of(input int index);
    return int'(desc_memory[index][5:2]);
  endfunction

  // workload

  task automatic test_workload();
    int segment = 0;

    load_set("sustained");
    load_patterns(set_loaded);
    while (segment < codeword_count && desc_memory[segment][1:0] == 2'd2 && desc_memory[segment][13:6] == 8'd140
           && error_kind(segment, set_loaded) == 0)
      segment++;
    if (segment < 4)
      fail($sformatf("set sustained starts with %0d codewords of N = 512, K = 164", segment));
    workload_first_id = next_id;
    workload_last_id = next_id + segment - 1;
    for (int i = 0; i < codeword_count; i++)
      queue_codeword(i);
    wait_checked();
  endtask

  // random stalls on every handshake

  task automatic test_stalls();
    string       names[2] = '{"basic", "mixed"};
    logic [3:0]  lengths_seen = '0;
    int          a_min = 1000;
    int          a_max = 0;

    consumer_stalled = 1'b1;
    foreach (names[s]) begin
      u_source.desc_gap_percent = $urandom_range(10, 70);
      u_source.llr_gap_percent = $urandom_range(10, 60);
      u_checker.out_gap_percent = $urandom_range(10, 70);
      u_checker.sts_gap_percent = $urandom_range(10, 70);
      note($sformatf("gaps: desc %0d%%, llr %0d%%, out %0d%%, sts %0d%%", u_source.desc_gap_percent,
                     u_source.llr_gap_percent, u_checker.out_gap_percent, u_checker.sts_gap_percent));
      load_set(names[s]);
      load_patterns(set_loaded, $urandom_range(40), 20);
      for (int i = 0; i < codeword_count; i++) begin
        queue_codeword(i);
        if (error_kind(i, set_loaded) == 0) begin
          lengths_seen[desc_memory[i][1:0]] = 1'b1;
          a_min = int'(desc_memory[i][13:6]) < a_min ? int'(desc_memory[i][13:6]) : a_min;
          a_max = int'(desc_memory[i][13:6]) > a_max ? int'(desc_memory[i][13:6]) : a_max;
        end
      end
      wait_checked();
    end
    if (lengths_seen != 4'b0111 || a_min != 12 || a_max != 140)
      fail($sformatf("lengths %b and payload sizes %0d to %0d do not cover every N and 12 to 140",
                     lengths_seen, a_min, a_max));
  endtask

  // back-pressure

  bit stop_stalls = 1'b0;

  // llr_ready must stay low for 3000 cycles while beats wait
  task automatic wait_for_back_pressure(input string port);
    longint start = cycle;
    longint quiet_start = cycle;
    int     checked_before = u_checker.codewords_checked;

    forever begin
      @(posedge core_clk);
      if (llr_ready || u_source.beat_queue.size() == 0)
        quiet_start = cycle;
      if (cycle - quiet_start >= 3000)
        break;
      if (cycle - start > 40000) begin
        fail($sformatf("llr_ready never stopped while %s was stalled", port));
        return;
      end
    end
    checks++;
    if (port == "sts" && u_checker.codewords_checked != checked_before)
      fail("a status word was taken while sts_ready was low");
    note($sformatf("stall on %s: llr_ready low from cycle %0d with %0d descriptors and %0d beats taken",
                   port, quiet_start, u_source.descriptors_taken, u_source.beats_taken));
  endtask

  task automatic test_backpressure();
    int short_ones[$];
    int rotations = 0;

    consumer_stalled = 1'b1;
    load_set("basic");
    load_patterns(set_loaded);
    for (int i = 0; i < codeword_count; i++)
      if (desc_memory[i][1:0] != 2'd2 && error_kind(i, set_loaded) == 0)
        short_ones.push_back(i);
    if (short_ones.size() == 0) begin
      fail("set basic has no codeword of N = 128 or 256");
      return;
    end

    // payload held
    // The first codeword has three words or more, so the formatter is still
    // sending words while the next one comes out of the traceback.
    while (short_ones.size() != 0 && words_expected(short_ones[0]) < 3) begin
      short_ones.push_back(short_ones[0]);
      void'(short_ones.pop_front());
      rotations++;
      if (rotations > short_ones.size()) begin
        fail("set basic has no codeword of N = 128 or 256 with three payload words");
        return;
      end
    end
    u_checker.out_stall = 1'b1;
    for (int k = 0; k < 12; k++)
      queue_codeword(short_ones[k % short_ones.size()]);
    wait_for_back_pressure("out");
    u_checker.out_stall = 1'b0;
    wait_checked();

    // status held
    u_checker.sts_stall = 1'b1;
    for (int k = 0; k < 12; k++)
      queue_codeword(short_ones[(k + 1) % short_ones.size()]);
    wait_for_back_pressure("sts");
    u_checker.sts_stall = 1'b0;
    wait_checked();

    // long random stalls on both over the whole set
    stop_stalls = 1'b0;
    fork
      while (!stop_stalls) begin
        u_checker.out_stall = $urandom_range(1) == 1;
        u_checker.sts_stall = $urandom_range(2) == 2;
        repeat ($urandom_range(20, 1500)) @(posedge core_clk);
      end
    join_none
    for (int i = 0; i < codeword_count; i++)
      queue_codeword(i);
    for (int k = 0; k < short_ones.size(); k++)
      queue_codeword(short_ones[k]);
    wait_checked();
    stop_stalls = 1'b1;
    u_checker.out_stall = 1'b0;
    u_checker.sts_stall = 1'b0;
  endtask

  // ring, registers and CONTROL

  bit stop_stream = 1'b0;
  bit stream_running = 1'b0;

  task automatic check_control(input string when);
    check_register({"CONTROL ", when}, ADDRESS_CONTROL, {31'd0, control_model[0]});
  endtask

  task automatic test_ring();
    logic [15:0] group_a = '0;
    logic [15:0] group_b = '0;
    logic [31:0] control = '0;
    logic [31:0] value;
    int          index;
    int          pattern;
    int          id;
    int          low;

    load_set("basic");

    // registers after reset
    check_register("ID", ADDRESS_ID, id_value());
    check_control("after reset");
    check_status_idle("after reset");
    check_register("PAT_VALID after reset", ADDRESS_PAT_VALID, '0);
    check_register("PATTERN word 0 of pattern 0", ADDRESS_PATTERN, '0);
    check_register("PATTERN word 15 of pattern 15", 10'h1ff, '0);
    check_register("address 004", 10'h004, '0);
    check_register("address 0ff", 10'h0ff, '0);
    check_register("address 201", 10'h201, '0);
    check_register("address 3ff", 10'h3ff, '0);

    // Addresses 0x201 and 0x3xx match CONTROL and the patterns in their low nine
    // bits, so a decode that drops bit 9 would take these writes.
    u_ring.write(ADDRESS_ID, 32'h1234_5678);
    u_ring.write(ADDRESS_STATUS, 32'hffff_ffff);
    u_ring.write(ADDRESS_PAT_VALID, 32'hffff_ffff);
    u_ring.write(10'h004, 32'hffff_ffff);
    u_ring.write(10'h201, 32'hffff_ffff);
    for (int w = 0; w < 16; w++)
      u_ring.write(10'h300 + 10'(w), 32'hffff_ffff);
    u_ring.drain();
    settle();
    check_register("ID after a write", ADDRESS_ID, id_value());
    check_control("after writes elsewhere");
    check_status_idle("after writes elsewhere");
    check_register("PAT_VALID after writes elsewhere", ADDRESS_PAT_VALID, '0);
    check_register("address 004 after a write", 10'h004, '0);

    // frames for the next stations, and frames that pass unchanged
    void'(u_ring.send(2'd1, 4'd1, ADDRESS_CONTROL, 32'h0000_0001));
    void'(u_ring.send(2'd2, 4'd1, ADDRESS_ID, $urandom()));
    void'(u_ring.send(2'd1, 4'd2, ADDRESS_PATTERN, $urandom()));
    void'(u_ring.send(2'd2, 4'd2, ADDRESS_STATUS, $urandom()));
    void'(u_ring.send(2'd3, 4'd0, ADDRESS_CONTROL, $urandom()));
    void'(u_ring.send(2'd3, 4'd5, ADDRESS_ID, $urandom()));
    void'(u_ring.send(2'd0, 4'd0, ADDRESS_CONTROL, $urandom()));
    void'(u_ring.send(2'd0, 4'd9, ADDRESS_PATTERN, $urandom()));
    for (int k = 0; k < 24; k++)
      foreign_frame();
    u_ring.drain();
    check_control("after frames for other stations");

    // two groups of patterns, by codeword
    for (int i = 0; i < codeword_count / 2; i++)
      group_a[pattern_of(i)] = 1'b1;
    for (int i = codeword_count / 2; i < codeword_count; i++)
      if (!group_a[pattern_of(i)])
        group_b[pattern_of(i)] = 1'b1;
    group_a &= set_loaded;
    group_b &= set_loaded;
    load_patterns(group_a, 0, 40);

    // group B loads at the full ring rate while group A decodes
    for (int i = 0; i < codeword_count; i++)
      if (group_a[pattern_of(i)])
        queue_codeword(i);
    stop_stream = 1'b0;
    stream_running = 1'b1;
    fork
      begin
        while (!stop_stream) begin
          for (int p = 0; p < 16; p++)
            if (group_b[p]) begin
              write_pattern(p);
              foreign_frame();
            end
          control = {$urandom(), 1'b0} | {31'd0, ~control[0]};
          write_control(control);
          read_register(ADDRESS_CONTROL, value);
          checks++;
          if (value !== {31'd0, control_model[0]})
            fail($sformatf("CONTROL reads %h after a write of %h", value, control));
          read_register(ADDRESS_PATTERN + 10'($urandom_range(255)), value);
          checks++;
          if (value !== '0)
            fail($sformatf("a PATTERN word reads %h", value));
          u_ring.drain();
        end
        stream_running = 1'b0;
      end
    join_none
    wait_checked();
    stop_stream = 1'b1;
    while (stream_running)
      @(posedge ring_clk);
    settle();
    valid_model = group_a | group_b;
    check_register("PAT_VALID after the stream", ADDRESS_PAT_VALID, {16'h0000, valid_model});
    check_control("after the stream");
    for (int i = 0; i < codeword_count; i++)
      if (!group_a[pattern_of(i)])
        queue_codeword(i);
    wait_checked();

    // All zeros has no information bits, so a rewritten pattern must give an error.
    index = find_codeword(-1, 1);
    pattern = pattern_of(index);
    for (int w = 0; w < 16; w++)
      write_pattern_word(pattern, w, '0);
    u_ring.drain();
    settle();
    check_register("PAT_VALID after a rewrite", ADDRESS_PAT_VALID, {16'h0000, valid_model});
    queue_codeword(index, 1'b1);
    wait_checked();
    write_pattern(pattern);
    u_ring.drain();
    settle();
    queue_codeword(index);
    wait_checked();

    // every pattern rewritten with the next set's
    load_set("mixed");
    load_patterns(set_loaded, 0, 20);
    for (int i = 0; i < 10 && i < codeword_count; i++)
      queue_codeword(i);
    wait_checked();

    // STATUS busy during a decode, then exact when idle
    index = find_codeword(2, 1);
    if (index < 0) begin
      fail("set mixed has no codeword of N = 512");
      return;
    end
    id = next_id;
    queue_codeword(index);
    while (!u_source.last_beat_cycle.exists(id))
      @(posedge core_clk);
    repeat (500) @(posedge core_clk);
    if (u_checker.pending.size() != 0)
      check_status_window("during a decode");
    else
      fail("the 512-LLR codeword finished within 500 cycles of its last beat");
    wait_checked();
    settle();
    check_status_idle("after the run");
    write_control(32'hffff_ffff);
    u_ring.drain();
    check_control("after a write of all ones");
    write_control(32'hffff_fffe);
    u_ring.drain();
    check_control("after a write of all ones but bit 0");
  endtask

  // bad descriptors

  task automatic test_errors();
    int kinds[5] = '{0, 0, 0, 0, 0};
    string names[5] = '{"none", "length code 3", "payload size", "pattern not loaded", "information count"};

    load_set("errors");
    for (int i = 0; i < codeword_count; i++)
      kinds[error_kind(i, set_loaded)]++;
    for (int k = 1; k < 5; k++)
      if (kinds[k] == 0)
        fail($sformatf("set errors has no codeword with error kind %s", names[k]));
    note($sformatf("errors: %0d good, %0d length, %0d size, %0d unloaded, %0d count",
                   kinds[0], kinds[1], kinds[2], kinds[3], kinds[4]));
    load_patterns(set_loaded);

    // The decoder copies a pattern's words at decode start even when the
    // pattern is not loaded, and the schedule length counted from them can
    // delay the next codeword's beats by one cycle. Words 1 to 14 of every
    // pattern left unloaded get known contents, so that the cycles compared
    // with the base do not follow the SRAMs' power-up state.
    for (int p = 0; p < 16; p++)
      if (!set_loaded[p])
        for (int w = 1; w < 15; w++)
          write_pattern_word(p, w, pattern_memory[16 * p + w]);
    u_ring.drain();
    check_register("PAT_VALID after the unloaded patterns' words", ADDRESS_PAT_VALID, {16'h0000, set_loaded});

    for (int i = 0; i < codeword_count; i++)
      queue_codeword(i);
    wait_checked();
  endtask

  // core reset alone

  task automatic core_reset_phase(input string when, input bit reload, input int first_index);
    int     id;
    longint release_cycle;
    longint start_ps;
    int     victim = pattern_of(first_index);

    wait_until_ps(now_ps() + longint'($urandom_range(int'(core_period_ps) - 1)));
    start_ps = now_ps();
    assert_core_reset();
    u_checker.out_stall = 1'b0;
    note($sformatf("core reset %s", when));

    // a dropped write, an answered read and a passing frame while the core is in reset
    repeat (4) @(posedge ring_clk);
    write_pattern_word(victim, 15, pattern_memory[16 * victim + 15]);
    check_register("ID during a core reset", ADDRESS_ID, id_value());
    foreign_frame();
    write_control(32'h0000_0001);
    check_control("written during a core reset");
    dropped_model = 1'b1;
    wait_until_ps(start_ps + RESET_MIN_PS);

    // a descriptor offered in the first cycle after the release
    id = next_id;
    u_source.hold_beats = reload;
    queue_codeword(first_index, !reload);
    release_core_reset();
    release_cycle = cycle;
    while (!u_source.desc_taken_cycle.exists(id) && cycle - release_cycle < 40)
      @(posedge core_clk);
    checks++;
    if (!u_source.desc_taken_cycle.exists(id))
      fail("the descriptor offered at the release of core_rst_n was not taken within 40 cycles");
    else
      note($sformatf("descriptor offered at the release taken %0d cycles after it",
                     u_source.desc_taken_cycle[id] - release_cycle));

    settle();
    check_status_window("after a core reset");
    check_status_window("after the read that clears the dropped bit");
    check_register("PAT_VALID after a core reset", ADDRESS_PAT_VALID, '0);
    if (reload) begin
      write_control('0);
      load_patterns(set_loaded);
      check_status_window("while a descriptor waits for its beats");
      u_source.hold_beats = 1'b0;
    end
    wait_checked();
    if (!reload)
      load_patterns(set_loaded);
    for (int k = 0; k < 3; k++)
      queue_codeword($urandom_range(codeword_count - 1));
    wait_checked();
    settle();
    check_status_idle({"after traffic that followed a core reset ", when});
  endtask

  task automatic test_core_reset();
    int     long_one;
    int     wide_one;
    int     target;
    int     id;
    int     checked_before;

    load_set("basic");
    load_patterns(set_loaded);
    long_one = find_codeword(2, 1);
    wide_one = find_codeword(-1, 3);

    // during beats
    for (int i = 0; i < codeword_count; i++)
      queue_codeword(i);
    target = u_source.beats_taken + beats_of(desc_memory[0][1:0]) + 3;
    while (u_source.beats_taken < target)
      @(posedge core_clk);
    core_reset_phase("during beats", 1'b1, find_codeword(0, 1));

    // during decode, and no reload before the next descriptor
    id = next_id;
    queue_codeword(long_one);
    while (!u_source.last_beat_cycle.exists(id))
      @(posedge core_clk);
    repeat (300) @(posedge core_clk);
    checks++;
    if (u_checker.pending.size() == 0)
      fail("the 512-LLR codeword was not in decode 300 cycles after its last beat");
    core_reset_phase("during decode", 1'b0, long_one);

    // during output, after the first payload word of a codeword
    for (int k = 0; k < 3; k++)
      queue_codeword(wide_one);
    while (u_checker.word_index == 0)
      @(posedge core_clk);
    core_reset_phase("during output", 1'b1, wide_one);

    // while the payload port is held behind a codeword of three words or
    // more, so that the next one waits in the traceback for the payload
    // register when the reset comes
    id = next_id;
    checked_before = u_checker.codewords_checked;
    u_checker.out_stall = 1'b1;
    for (int k = 0; k < 3; k++)
      queue_codeword(wide_one);
    while (!u_source.last_beat_cycle.exists(id + 1))
      @(posedge core_clk);
    repeat (2500) @(posedge core_clk);
    checks++;
    if (u_checker.codewords_checked != checked_before || u_checker.pending.size() != 3)
      fail("a codeword finished while the payload port was held");
    core_reset_phase("while the payload port is held", 1'b0, wide_one);
  endtask

  // ring reset alone

  task automatic test_ring_reset();
    int          victim_index;
    int          victim;
    int          ticket;
    int          finished_before;
    int          waiting;
    int          sent;
    logic [31:0] value;
    bit          ok;

    load_set("basic");
    load_patterns(set_loaded);
    victim_index = find_codeword(-1, 1);
    victim = pattern_of(victim_index);
    for (int i = 0; i < codeword_count; i++)
      if (pattern_of(i) != victim)
        queue_codeword(i);

    // a load of wrong data, cut by the ring reset after a few frames
    sent = u_ring.frames_sent;
    for (int w = 0; w < 16; w++)
      write_pattern_word(victim, w, ~pattern_memory[16 * victim + w]);
    waiting = $urandom_range(3, 12);
    while (u_ring.frames_sent < sent + waiting)
      @(posedge ring_clk);
    wait_until_ps(now_ps() + longint'($urandom_range(14000)));
    finished_before = u_checker.codewords_checked;
    waiting = u_checker.pending.size();
    assert_ring_reset();
    note($sformatf("ring reset during a pattern load, %0d frames of it sent", u_ring.frames_sent - sent));
    #2500ns;
    checks++;
    if (waiting >= 2 && u_checker.codewords_checked == finished_before)
      fail("no codeword finished during 2.5 us of ring reset");

    // the first frame after the release is a read
    ticket = u_ring.send(2'd2, 4'd0, ADDRESS_ID, $urandom());
    release_ring_reset();
    u_ring.wait_read(ticket, value, ok);
    checks++;
    if (!ok || value !== id_value())
      fail($sformatf("ID read in the first cycle after the ring reset gives %h (ok %0d)", value, ok));
    check_control("after a ring reset");
    settle();
    valid_model = set_loaded & ~(16'd1 << victim);
    check_register("PAT_VALID after a ring reset", ADDRESS_PAT_VALID, {16'h0000, valid_model});
    wait_checked();
    settle();
    check_status_idle("after a ring reset");

    // the partly loaded pattern is refused, then reloads
    queue_codeword(victim_index, 1'b1);
    wait_checked();
    write_pattern(victim);
    u_ring.drain();
    settle();
    valid_model = set_loaded;
    check_register("PAT_VALID after the reload", ADDRESS_PAT_VALID, {16'h0000, valid_model});
    for (int i = 0; i < codeword_count; i++)
      if (pattern_of(i) == victim)
        queue_codeword(i);
    wait_checked();
  endtask

  // both resets at their minimum length

  task automatic reset_pulse(input bit core, input bit ring, input longint ring_delay_ps);
    longint start_ps;

    wait_until_ps(now_ps() + longint'($urandom_range(int'(core_period_ps) - 1)));
    start_ps = now_ps();
    if (core)
      assert_core_reset();
    if (ring && ring_delay_ps == 0)
      assert_ring_reset();
    if (ring && ring_delay_ps > 0) begin
      wait_until_ps(start_ps + ring_delay_ps);
      assert_ring_reset();
    end
    if (core) begin
      wait_until_ps(start_ps + RESET_MIN_PS);
      core_rst_n = 1'b1;
    end
    if (ring) begin
      wait_until_ps(start_ps + ring_delay_ps + RESET_MIN_PS);
      ring_rst_n = 1'b1;
    end
    wait_ring_active();
    repeat (4) @(posedge core_clk);
  endtask

  task automatic after_reset_checks(input bit core, input string when);
    settle();
    check_register({"ID ", when}, ADDRESS_ID, id_value());
    check_register({"PAT_VALID ", when}, ADDRESS_PAT_VALID, {16'h0000, valid_model});
    check_status_window(when);
    if (core) begin
      load_patterns(set_loaded, 0, 20);
      for (int k = 0; k < 4; k++)
        queue_codeword($urandom_range(codeword_count - 1));
    end
    wait_checked();
  endtask

  task automatic test_resets();
    load_set("basic");
    load_patterns(set_loaded, 0, 20);

    // core reset alone
    for (int i = 0; i < codeword_count; i++)
      queue_codeword(i);
    repeat ($urandom_range(200, 4000)) @(posedge core_clk);
    reset_pulse(1'b1, 1'b0, 0);
    after_reset_checks(1'b1, "after a minimum core reset");

    // ring reset alone, with frames on the ring
    for (int i = 0; i < codeword_count; i++)
      queue_codeword(i);
    for (int k = 0; k < 12; k++) begin
      write_control($urandom());
      foreign_frame();
    end
    repeat ($urandom_range(20, 150)) @(posedge core_clk);
    reset_pulse(1'b0, 1'b1, 0);
    check_control("after a minimum ring reset");
    after_reset_checks(1'b0, "after a minimum ring reset");

    // both together
    for (int i = 0; i < codeword_count; i++)
      queue_codeword(i);
    for (int k = 0; k < 12; k++)
      foreign_frame();
    repeat ($urandom_range(200, 4000)) @(posedge core_clk);
    reset_pulse(1'b1, 1'b1, 0);
    check_control("after both resets");
    after_reset_checks(1'b1, "after both resets together");

    // both, the ring one later
    for (int i = 0; i < codeword_count; i++)
      queue_codeword(i);
    repeat ($urandom_range(200, 4000)) @(posedge core_clk);
    reset_pulse(1'b1, 1'b1, longint'($urandom_range(1000, 39000)));
    after_reset_checks(1'b1, "after overlapping resets");
  endtask

  // reset sweeps across a ring write that crosses into the core

  int     sweep_applied = 0;
  int     sweep_lost = 0;
  int     sweep_dropped = 0;
  longint sweep_last_dropped = -1000000;
  longint sweep_first_applied = 1000000;

  // the header goes out 100 ps after the given ring_clk edge
  task automatic send_at_edge(input int edges, input logic [9:0] address, input logic [31:0] data);
    repeat (edges) @(posedge ring_clk);
    u_ring.write(address, data);
  endtask

  task automatic ring_sweep_step(input int index, input int word, input longint offset_ps);
    int          pattern = pattern_of(index);
    logic [31:0] data = pattern_memory[16 * pattern + word];
    logic [31:0] value;
    longint      header_ps;
    longint      start_ps;

    write_pattern_word(pattern, word, ~data);
    write_pattern_word(pattern, 15, pattern_memory[16 * pattern + 15]);
    u_ring.drain();

    @(posedge ring_clk);
    header_ps = now_ps() + 100;
    u_ring.write(ADDRESS_PATTERN + 10'(16 * pattern + word), data);
    wait_until_ps(header_ps + offset_ps);
    start_ps = now_ps();
    assert_ring_reset();
    wait_until_ps(start_ps + RESET_MIN_PS);
    ring_rst_n = 1'b1;
    wait_ring_active();
    settle();

    read_register(ADDRESS_PAT_VALID, value);
    if (value[pattern]) begin
      sweep_lost++;
      write_pattern_word(pattern, word, data);
    end else
      sweep_applied++;
    write_pattern_word(pattern, 15, pattern_memory[16 * pattern + 15]);
    u_ring.drain();
    repeat (20) @(posedge core_clk);
    queue_codeword(index);
    wait_checked();
  endtask

  // dropped bit and valid bit after a word-15 write near a core reset
  task automatic read_outcome(input int pattern, output bit dropped, output bit applied);
    logic [31:0] value;
    settle();
    read_register(ADDRESS_STATUS, value);
    dropped = value[17];
    read_register(ADDRESS_PAT_VALID, value);
    applied = value[pattern];
    if (value[15:0] & ~(16'd1 << pattern))
      fail($sformatf("PAT_VALID %h after a core reset with one word written", value[15:0]));
    dropped_model = 1'b0;
  endtask

  task automatic core_assert_step(input int pattern, input longint offset_ps);
    longint header_ps;
    longint start_ps;
    longint third_ps;
    int     edges;
    bit     dropped;
    bit     applied;

    @(posedge ring_clk);
    edges = 1 + int'((offset_ps < 0 ? -offset_ps : 0) / ring_period_ps) + 1;
    header_ps = now_ps() + longint'(edges) * ring_period_ps + 100;
    third_ps = header_ps + 3 * ring_period_ps - 100;
    fork
      send_at_edge(edges, ADDRESS_PATTERN + 10'(16 * pattern + 15), pattern_memory[16 * pattern + 15]);
      begin
        wait_until_ps(header_ps + offset_ps);
        start_ps = now_ps();
        assert_core_reset();
        wait_until_ps(start_ps + RESET_MIN_PS);
        core_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge core_clk);
    read_outcome(pattern, dropped, applied);
    checks++;
    sweep_dropped += dropped;
    if (!dropped && third_ps > start_ps && third_ps - start_ps > sweep_last_dropped)
      sweep_last_dropped = third_ps - start_ps;
    if (applied)
      fail($sformatf("a write ending %0d ps after a core reset assertion is applied after the reset",
                     third_ps - start_ps));
    if (third_ps - start_ps > 3 * ring_period_ps && !dropped)
      fail($sformatf("a write ending %0d ps after a core reset assertion is not reported dropped",
                     third_ps - start_ps));
    if (third_ps < start_ps && dropped)
      fail($sformatf("a write ending %0d ps before a core reset assertion is reported dropped",
                     start_ps - third_ps));
  endtask

  task automatic core_release_step(input int pattern, input longint delta_ps);
    longint header_ps;
    longint release_ps;
    int     edges;
    bit     dropped;
    bit     applied;

    @(posedge ring_clk);
    edges = int'((RESET_MIN_PS + 20000 + delta_ps) / ring_period_ps) + 1;
    header_ps = now_ps() + longint'(edges) * ring_period_ps + 100;
    release_ps = header_ps + 3 * ring_period_ps - 100 - delta_ps;
    fork
      send_at_edge(edges, ADDRESS_PATTERN + 10'(16 * pattern + 15), pattern_memory[16 * pattern + 15]);
      begin
        wait_until_ps(release_ps - RESET_MIN_PS);
        assert_core_reset();
        wait_until_ps(release_ps);
        core_rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge core_clk);
    read_outcome(pattern, dropped, applied);
    checks++;
    sweep_applied += applied;
    sweep_dropped += dropped;
    if (dropped && delta_ps > sweep_last_dropped)
      sweep_last_dropped = delta_ps;
    if (applied && delta_ps < sweep_first_applied)
      sweep_first_applied = delta_ps;
    // Within four ring_clk cycles of the release the ring may still see the core in reset.
    if (dropped == applied)
      fail($sformatf("a write ending %0d ps after a core reset release: dropped %0d, applied %0d",
                     delta_ps, dropped, applied));
    if (delta_ps <= 0 && !dropped)
      fail($sformatf("a write ending %0d ps before a core reset release is not dropped", -delta_ps));
    if (delta_ps > 4 * ring_period_ps && (dropped || !applied))
      fail($sformatf("a write ending %0d ps after a core reset release: dropped %0d, applied %0d, expected applied",
                     delta_ps, dropped, applied));
  endtask

  task automatic test_sweep();
    int index;
    int pattern;
    int steps = 0;

    load_set("basic");
    load_patterns(set_loaded);
    index = find_codeword(0, 1);
    pattern = pattern_of(index);

    // ring reset across the frame and its crossing
    for (longint offset = 300; offset <= 24300; offset += 850) begin
      ring_sweep_step(index, 1, offset);
      steps++;
    end
    note($sformatf("ring reset sweep: %0d writes applied, %0d lost", sweep_applied, sweep_lost));
    if (sweep_applied == 0 || sweep_lost == 0)
      fail("the ring reset sweep did not see both outcomes");

    // core reset assertion across the frame
    sweep_dropped = 0;
    core_assert_step(pattern, -25000);
    for (longint offset = -8000; offset <= 24000; offset += 850)
      core_assert_step(pattern, offset);
    note($sformatf("core reset assertion sweep: %0d writes reported dropped, the latest lost one ended %0d ps after the assertion",
                   sweep_dropped, sweep_last_dropped));
    load_patterns(set_loaded);
    queue_codeword(index);
    wait_checked();

    // core reset release across the frame
    sweep_applied = 0;
    sweep_dropped = 0;
    sweep_last_dropped = -1000000;
    for (longint delta = -16000; delta <= 28000; delta += 850)
      core_release_step(pattern, delta);
    note($sformatf("core reset release sweep: %0d writes applied, %0d dropped; the last dropped ended %0d ps and the first applied %0d ps after the release",
                   sweep_applied, sweep_dropped, sweep_last_dropped, sweep_first_applied));
    load_patterns(set_loaded);
    for (int i = 0; i < codeword_count; i++)
      queue_codeword(i);
    wait_checked();
  endtask

  // CONTROL and its enable

  // The value that CONTROL reads back, and bit 0 as the core holds it. A write
  // reaches the core some cycles after its frame, so while one is on its way
  // either value may be sampled, and the bench accepts both.
  logic [31:0] control_model = '0;
  bit          enable_value = 1'b0;
  bit          enable_unsure = 1'b0;
  bit          unsure_value = 1'b0;
  int          enable_in_flight[2] = '{0, 0};
  int          core_resets = 0;
  int          ring_resets = 0;
  longint      core_release_ps = 0;

  always @(negedge core_rst_n) begin
    core_resets++;
    enable_value = 1'b0;
    enable_unsure = 1'b0;
  end

  always @(posedge core_rst_n)
    core_release_ps = now_ps();

  always @(negedge ring_rst_n) begin
    ring_resets++;
    control_model = '0;
  end

  function automatic logic [31:0] control_value(input logic [31:0] value);
    if (mode == MODE_CLEAR)
      return {value[31:1], 1'b0};
    if (mode == MODE_SET)
      return {value[31:1], 1'b1};
    return value;
  endfunction

  task automatic follow_control(input int ticket, input bit value);
    int      core_before;
    int      ring_before;
    longint  end_ps;
    realtime end_time;

    while (!u_ring.frame_end.exists(ticket) && !u_ring.aborted.exists(ticket))
      @(posedge ring_clk);
    if (u_ring.frame_end.exists(ticket) && core_rst_n) begin
      end_time = u_ring.frame_end[ticket];
      end_ps = longint'(end_time * 1000.0);
      core_before = core_resets;
      ring_before = ring_resets;
      repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
      // A write that ends within four ring cycles of the core reset release
      // may be applied or dropped, and a ring reset right after the frame may
      // empty the queue before it crosses.
      if (core_resets != core_before)
        ;
      else if (end_ps - core_release_ps <= 5 * ring_period_ps || ring_resets != ring_before) begin
        enable_unsure = 1'b1;
        unsure_value = value;
      end else begin
        enable_value = value;
        enable_unsure = 1'b0;
      end
    end
    enable_in_flight[value]--;
  endtask

  // With exact set, bit 0 is written as given whatever the pass.
  task automatic write_control(input logic [31:0] value, input bit exact = 1'b0);
    int ticket;
    control_model = exact ? value : control_value(value);
    ticket = u_ring.send(2'd1, 4'd0, ADDRESS_CONTROL, control_model);
    // counted here, because the forked process starts only when this one waits
    enable_in_flight[control_model[0]]++;
    fork
      follow_control(ticket, control_model[0]);
    join_none
  endtask

  task automatic wait_control_landed();
    while (enable_in_flight[0] + enable_in_flight[1] != 0)
      @(posedge ring_clk);
  endtask

  function automatic logic [1:0] enable_allowed();
    logic [1:0] allowed = '0;
    allowed[enable_value] = 1'b1;
    if (enable_unsure)
      allowed[unsure_value] = 1'b1;
    if (enable_in_flight[0] > 0)
      allowed[0] = 1'b1;
    if (enable_in_flight[1] > 0)
      allowed[1] = 1'b1;
    return allowed;
  endfunction

  // the enable of each descriptor, recorded just after the edge that takes it
  always @(posedge core_clk) begin : record_enable
    int         id;
    logic [1:0] allowed;
    #60ps;
    while (u_source.accepted_ids.size() != 0) begin
      id = u_source.accepted_ids.pop_front();
      allowed = enable_allowed();
      if (mode == MODE_SET)
        u_checker.enable_of[id] = allowed;
      else if (mode == MODE_CLEAR && allowed != ENABLE_CLEAR)
        fail($sformatf("codeword id %0d accepted while CONTROL bit 0 may be set, in a pass that keeps it clear", id));
    end
  end

  // passes

  // Both resets between passes, so that every pass starts as the first.
  task automatic restart();
    longint start_ps;

    u_source.hold_beats = 1'b0;
    u_source.hold_descriptors = 1'b0;
    u_source.desc_gap_percent = 0;
    u_source.llr_gap_percent = 0;
    u_checker.out_stall = 1'b0;
    u_checker.sts_stall = 1'b0;
    u_checker.out_gap_percent = 0;
    u_checker.sts_gap_percent = 0;
    wait_until_ps(now_ps() + longint'($urandom_range(int'(core_period_ps) - 1)));
    start_ps = now_ps();
    assert_core_reset();
    assert_ring_reset();
    wait_until_ps(start_ps + RESET_MIN_PS + longint'($urandom_range(20000)));
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_active();
    repeat (4) @(posedge core_clk);
    note("both resets before the next pass");
  endtask

  // Cycles of the descriptor, the last beat and the status of every codeword
  // of the first pass, against those of the base RTL in the same pass.
  logic [95:0] base_cycles [0:MAX_CODEWORDS];

  function automatic logic [95:0] cycles_of(input int id);
    logic [31:0] taken = u_source.desc_taken_cycle.exists(id) ? 32'(u_source.desc_taken_cycle[id]) : '1;
    logic [31:0] beat = u_source.last_beat_cycle.exists(id) ? 32'(u_source.last_beat_cycle[id]) : '1;
    logic [31:0] status = u_checker.status_cycle.exists(id) ? 32'(u_checker.status_cycle[id]) : '1;
    return {taken, beat, status};
  endfunction

  task automatic cycle_records(input int count);
    string       path = $sformatf("%s/dcrc_cycles/%s_%0d.hex", cases_root, test_name, seed);
    int          file;
    int          differ = 0;
    logic [95:0] seen;

    if (print_cycles) begin
      $display("CYCLES %08x", count);
      for (int id = 0; id < count; id++)
        $display("CYCLES %024x", cycles_of(id));
    end
    if (!compare_cycles)
      return;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read the base cycle counts ", path});
      return;
    end
    $fclose(file);
    base_cycles[0] = '1;
    $readmemh(path, base_cycles);
    checks++;
    if (base_cycles[0] != 96'(count)) begin
      fail($sformatf("%0d codewords in this pass, %0d in %s", count, base_cycles[0], path));
      return;
    end
    for (int id = 0; id < count; id++) begin
      seen = cycles_of(id);
      if (seen !== base_cycles[id + 1]) begin
        differ++;
        fail($sformatf("cycles of codeword id %0d (descriptor, last beat, status): %0d %0d %0d, the base %0d %0d %0d",
                       id, seen[95:64], seen[63:32], seen[31:0], base_cycles[id + 1][95:64],
                       base_cycles[id + 1][63:32], base_cycles[id + 1][31:0]));
      end
    end
    note($sformatf("cycles of %0d codewords against %s: %0d differ", count, path, differ));
  endtask

  // blind decodes with the enable set

  function automatic bit is_noise(input int index);
    return desc_memory[index][37];
  endfunction

  // noise alone (tag bit 7 set) and real DCIs, one at a time
  task automatic test_blind();
    int     latency [MAX_CODEWORDS];
    int     id;
    int     noise = 0;
    int     false_alarms = 0;
    int     early = 0;
    int     leaves [int];
    logic   same_code;

    load_set("dcrc_blind_clear", "dcrc_blind");
    load_patterns(set_loaded);
    for (int i = 0; i < codeword_count; i++) begin
      id = next_id;
      queue_codeword(i);
      wait_checked();
      latency[i] = u_checker.status_cycle.exists(id) && u_source.last_beat_cycle.exists(id)
                   ? int'(u_checker.status_cycle[id] - u_source.last_beat_cycle[id]) : -1;
    end

    for (int i = 0; i < codeword_count; i++) begin
      if (is_noise(i)) begin
        noise++;
        false_alarms += sts_on_memory[i][8];
      end else if (!sts_on_memory[i][8] || !sts_memory[i][8])
        fail($sformatf("DCI #%0d of set dcrc_blind does not pass: status %h with the enable set, %h clear",
                       i, sts_on_memory[i], sts_memory[i]));
      if (sts_on_memory[i][10]) begin
        early++;
        leaves[32'(desc_memory[i][1:0]) << 16 | 32'(stop_memory[i])] = 1'b1;
      end
    end

    // Within one code a later stop leaf must take longer, and every stop
    // must come before the full decode of a DCI.
    for (int i = 0; i < codeword_count; i++)
      for (int j = 0; j < codeword_count; j++) begin
        same_code = desc_memory[i][13:0] == desc_memory[j][13:0];
        if (!same_code || i == j || !sts_on_memory[i][10])
          continue;
        checks++;
        if (sts_on_memory[j][10] && stop_memory[i] < stop_memory[j] && latency[i] >= latency[j])
          fail($sformatf("set dcrc_blind #%0d stops at leaf %0d after %0d cycles, #%0d at leaf %0d after %0d",
                         i, stop_memory[i], latency[i], j, stop_memory[j], latency[j]));
        if (sts_on_memory[j][10] && stop_memory[i] == stop_memory[j] && latency[i] != latency[j])
          fail($sformatf("set dcrc_blind #%0d and #%0d stop at leaf %0d after %0d and %0d cycles",
                         i, j, stop_memory[i], latency[i], latency[j]));
        if (!is_noise(j) && latency[i] >= latency[j])
          fail($sformatf("set dcrc_blind #%0d stops at leaf %0d after %0d cycles, the DCI #%0d of its code takes %0d",
                         i, stop_memory[i], latency[i], j, latency[j]));
      end
    if (leaves.size() < 9)
      fail($sformatf("early stops at only %0d distinct leaves over the three lengths", leaves.size()));
    $display("FIGURE dcrc_noise_codewords %0d", noise);
    $display("FIGURE dcrc_false_alarms %0d", false_alarms);
    $display("FIGURE dcrc_early_stops %0d", early);
    $display("FIGURE dcrc_stop_leaves %0d", leaves.size());
  endtask

  // the codewords whose outputs differ with the enable
  function automatic int differing(input int length, input int skip);
    int found = 0;
    for (int i = 0; i < codeword_count; i++)
      if ((length < 0 || int'(desc_memory[i][1:0]) == length) && error_kind(i, set_loaded) == 0
          && sts_memory[i] != sts_on_memory[i]) begin
        if (found == skip)
          return i;
        found++;
      end
    return -1;
  endfunction

  // The enable changes after each descriptor is taken, while the codeword
  // before it still decodes.
  task automatic test_switch();
    logic [15:0] enables = 16'b1011_0010_1101_0110;
    int          index;
    int          id;
    int          overlapped = 0;
    int          count[2] = '{0, 0};
    string       seen = "";

    load_set("dcrc_blind_clear", "dcrc_blind");
    load_patterns(set_loaded);
    for (int k = 0; k < 16; k++) begin
      index = differing(k % 3 == 0 ? 1 : 2, k / 3);
      if (index < 0) begin
        fail("set dcrc_blind has too few codewords whose outputs depend on the enable");
        return;
      end
      id = next_id;
      queue_codeword(index);
      while (!u_source.desc_taken_cycle.exists(id))
        @(posedge core_clk);
      if (k > 0 && !u_checker.status_cycle.exists(id - 1))
        overlapped++;
      write_control({$urandom(), 1'b0} | 32'(enables[k]), 1'b1);
      wait_control_landed();
    end
    wait_checked();
    for (int k = 0; k < 16; k++) begin
      id = next_id - 16 + k;
      checks++;
      if (!u_checker.enable_of.exists(id) || !u_checker.matched_enable.exists(id)
          || u_checker.enable_of[id] == ENABLE_EITHER || u_checker.matched_enable[id] != u_checker.enable_of[id])
        fail($sformatf("codeword id %0d of the enable switch was not judged against one enable", id));
      else begin
        count[u_checker.matched_enable[id] == ENABLE_SET]++;
        seen = {seen, u_checker.matched_enable[id] == ENABLE_SET ? "1" : "0"};
      end
    end
    if (overlapped < 12)
      fail($sformatf("only %0d of 15 descriptors were taken while the codeword before was in flight", overlapped));
    note($sformatf("enable switch: bit 0 %s by codeword, %0d taken while the one before was in flight",
                   seen, overlapped));
  endtask

  // A CONTROL write whose frame starts offset cycles before the descriptor is
  // offered. The interface gives no cycle at which a write reaches the core,
  // so from the write until it has surely crossed the codeword may take
  // either value; before and after that it must take the old and the new.
  task automatic test_race();
    int         index;
    int         id;
    int         offsets[$];
    logic       old_enable;
    logic [1:0] allowed;
    logic [1:0] matched;
    int         open_old = 0;
    int         open_new = 0;
    int         last_old = -1000;
    int         first_new = 1000;

    load_set("dcrc_blind_clear", "dcrc_blind");
    load_patterns(set_loaded);
    index = differing(0, 0);
    if (index < 0) begin
      fail("set dcrc_blind has no 128-LLR codeword whose outputs depend on the enable");
      return;
    end
    offsets.push_back(-1);
    for (int offset = 0; offset <= 60; offset += 3)
      offsets.push_back(offset);
    for (int offset = 80; offset <= 300; offset += 20)
      offsets.push_back(offset);

    foreach (offsets[k]) begin
      old_enable = enable_value;
      id = next_id;
      if (offsets[k] < 0) begin
        queue_codeword(index);
        while (!u_source.desc_taken_cycle.exists(id))
          @(posedge core_clk);
        write_control({31'd0, ~old_enable}, 1'b1);
      end else begin
        u_source.hold_descriptors = 1'b1;
        queue_codeword(index);
        @(posedge ring_clk);
        write_control({31'd0, ~old_enable}, 1'b1);
        repeat (offsets[k]) @(posedge core_clk);
        u_source.hold_descriptors = 1'b0;
      end
      wait_checked();
      wait_control_landed();
      allowed = u_checker.enable_of.exists(id) ? u_checker.enable_of[id] : 2'b00;
      matched = u_checker.matched_enable.exists(id) ? u_checker.matched_enable[id] : 2'b00;
      checks++;
      if (matched != ENABLE_CLEAR && matched != ENABLE_SET) begin
        fail($sformatf("race step %0d: codeword id %0d matched enables %b", offsets[k], id, matched));
        continue;
      end
      if (matched[old_enable]) begin
        last_old = offsets[k] > last_old ? offsets[k] : last_old;
        open_old += allowed == ENABLE_EITHER;
      end else begin
        first_new = offsets[k] < first_new ? offsets[k] : first_new;
        open_new += allowed == ENABLE_EITHER;
      end
    end
    if (open_old + open_new == 0 || last_old == -1000 || first_new == 1000)
      fail($sformatf("the race sweep did not meet the write: %0d and %0d open steps took the old and the new enable",
                     open_old, open_new));
    note($sformatf("race: the old enable taken up to %0d cycles after the write's header, the new one from %0d; %0d and %0d of them in the open window",
                   last_old, first_new, open_old, open_new));
  endtask

  localparam int RELEASE_GROUP = 3;

  // A decode that stops after the root's g has released its LLR slot there,
  // and one that stops before it releases the slot at the stop. Three 128-LLR
  // DCIs offered back to back from idle must take their descriptors, last
  // beats and status words at the same cycles after no stop, after a stop past
  // the root's g, after one before it and after two past it in a row. A slot
  // released twice or not at all holds the beats of a later codeword back.
  task automatic test_release();
    string       history[4] = '{"no stop", "a stop after the root's g", "a stop before the root's g",
                               "two stops after the root's g"};
    int          dci = -1;
    int          late = -1;
    int          early = -1;
    int          half;
    int          stopper;
    int          id;
    int          first;
    longint      reference [RELEASE_GROUP][3];
    longint      seen [RELEASE_GROUP][3];
    string       text;
    bit          same;

    load_set("dcrc_blind_clear", "dcrc_blind");
    load_patterns(set_loaded);
    for (int i = 0; i < codeword_count; i++) begin
      if (desc_memory[i][1:0] != 2'd0)
        continue;
      half = n_of(desc_memory[i][1:0]) / 8;
      if (!is_noise(i) && sts_on_memory[i][8] && dci < 0)
        dci = i;
      if (is_noise(i) && sts_on_memory[i][10] && int'(stop_memory[i]) >= half && late < 0)
        late = i;
      if (is_noise(i) && sts_on_memory[i][10] && int'(stop_memory[i]) < half && early < 0)
        early = i;
    end
    if (dci < 0 || late < 0 || early < 0) begin
      fail($sformatf("set dcrc_blind lacks a 128-LLR DCI (%0d), a stop past leaf 16 (%0d) or one before it (%0d)",
                     dci, late, early));
      return;
    end

    for (int round = 0; round < 4; round++) begin
      stopper = round == 2 ? early : late;
      for (int k = 0; k < (round == 0 ? 0 : round == 3 ? 2 : 1); k++) begin
        id = next_id;
        queue_codeword(stopper);
        wait_checked();
        checks++;
        if (!u_checker.matched_enable.exists(id) || u_checker.matched_enable[id] != ENABLE_SET)
          fail($sformatf("release round %0d: stop codeword id %0d was not decoded with the enable set", round, id));
      end
      quiet(50);

      first = next_id;
      for (int k = 0; k < RELEASE_GROUP; k++)
        queue_codeword(dci);
      wait_checked();
      quiet(50);
      for (int k = 0; k < RELEASE_GROUP; k++) begin
        id = first + k;
        seen[k][0] = u_source.desc_taken_cycle[id] - u_source.desc_taken_cycle[first];
        seen[k][1] = u_source.last_beat_cycle[id] - u_source.desc_taken_cycle[first];
        seen[k][2] = u_checker.status_cycle[id] - u_source.desc_taken_cycle[first];
      end

      // The beats of the second DCI must come while the first decodes, or a
      // slot held too long could not delay them.
      checks++;
      if (u_source.last_beat_cycle[first + 1] >= u_checker.status_cycle[first])
        fail($sformatf("release round %0d: the second DCI's last beat came at cycle %0d, after the first one's status at %0d",
                       round, u_source.last_beat_cycle[first + 1], u_checker.status_cycle[first]));

      text = "";
      for (int k = 0; k < RELEASE_GROUP; k++)
        text = {text, $sformatf(" %0d %0d %0d", seen[k][0], seen[k][1], seen[k][2])};
      note($sformatf("release round %0d, after %s: descriptor, last beat and status of each DCI from the first descriptor:%s",
                     round, history[round], text));
      if (round == 0) begin
        for (int k = 0; k < RELEASE_GROUP; k++)
          for (int e = 0; e < 3; e++)
            reference[k][e] = seen[k][e];
      end else
        for (int k = 0; k < RELEASE_GROUP; k++) begin
          checks++;
          same = 1'b1;
          for (int e = 0; e < 3; e++)
            same &= seen[k][e] == reference[k][e];
          if (!same)
            fail($sformatf("release round %0d, after %s: DCI %0d took its descriptor, last beat and status at %0d %0d %0d, after no stop at %0d %0d %0d",
                           round, history[round], k, seen[k][0], seen[k][1], seen[k][2],
                           reference[k][0], reference[k][1], reference[k][2]));
        end
    end
  endtask

endmodule
