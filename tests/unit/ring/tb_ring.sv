// Ring station, FIFO, status handshake and cfg on two asynchronous clocks
module tb_ring #(
  parameter int LIST_SIZE = 8
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ID_VALUE = {16'h5044, 4'h0, 4'(LIST_SIZE), 8'h01};

  localparam logic [1:0] KIND_OTHER    = 2'd0;
  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_READ     = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  localparam logic [9:0] ADDRESS_ID        = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL   = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS    = 10'h002;
  localparam logic [9:0] ADDRESS_PAT_VALID = 10'h003;

  // minimum reset length, with margin
  localparam realtime RESET_TIME = 45.0;

  // clocks and resets
  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_reset_n;
  logic ring_reset_n;

  int      seed;
  realtime ring_half;
  realtime ring_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ring_half  = 2.5 + 0.001 * real'($urandom_range(6)) - 0.003;
    ring_phase = 0.001 * real'($urandom_range(4999));
    $display("seed %0d, ring_clk half period %.3f ns, phase %.3f ns", seed, ring_half, ring_phase);
  end

  always #0.4545 core_clk = ~core_clk;

  initial begin
    #(ring_phase);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  // ring inputs and outputs
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data  = 16'd0;
  logic        node_out_valid;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  // core-side stimulus
  logic        pat_req   = 1'b0;
  logic [3:0]  pat_index = 4'd0;
  logic        desc_fire = 1'b0;
  logic        sts_fire  = 1'b0;

  logic        fifo_push;
  logic [40:0] fifo_write_data;
  logic        fifo_full;
  logic        fifo_valid;
  logic        fifo_pop;
  logic [40:0] fifo_read_data;
  logic        pat_word_valid;
  logic [3:0]  pat_word_addr;
  logic [31:0] pat_word_data;
  logic        pat_done;
  logic        pat_loaded;
  logic [31:0] control;
  logic [15:0] pattern_valid;
  logic [15:0] status_count;
  logic        busy;
  logic [15:0] ring_status_count;
  logic        ring_busy;
  logic [15:0] ring_pattern_valid;

  // units, wired as in the top
  rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  rst_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (1'b0),
    .rst_out_n (ring_reset_n)
  );

  ring_node #(
    .LIST_SIZE (LIST_SIZE)
  ) u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (node_out_valid),
    .ring_out_data  (ring_out_data),
    .fifo_push      (fifo_push),
    .fifo_data      (fifo_write_data),
    .fifo_full      (fifo_full),
    .status_count   (ring_status_count),
    .status_busy    (ring_busy),
    .pattern_valid  (ring_pattern_valid)
  );

  assign ring_out_valid = node_out_valid & ring_reset_n;

  cdc_fifo u_fifo (
    .write_clk   (ring_clk),
    .write_rst_n (ring_reset_n),
    .push        (fifo_push),
    .push_data   (fifo_write_data),
    .full        (fifo_full),
    .read_clk    (core_clk),
    .read_rst_n  (core_reset_n),
    .valid       (fifo_valid),
    .pop         (fifo_pop),
    .pop_data    (fifo_read_data)
  );

  cdc_handshake u_handshake (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .core_status_count  (status_count),
    .core_busy          (busy),
    .core_pattern_valid (pattern_valid),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_reset_n),
    .ring_status_count  (ring_status_count),
    .ring_busy          (ring_busy),
    .ring_pattern_valid (ring_pattern_valid)
  );

  cfg u_cfg (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .fifo_valid     (fifo_valid),
    .fifo_pop       (fifo_pop),
    .fifo_data      (fifo_read_data),
    .pat_req        (pat_req),
    .pat_index      (pat_index),
    .pat_word_valid (pat_word_valid),
    .pat_word_addr  (pat_word_addr),
    .pat_word_data  (pat_word_data),
    .pat_done       (pat_done),
    .pat_loaded     (pat_loaded),
    .control        (control),
    .pattern_valid  (pattern_valid),
    .desc_fire      (desc_fire),
    .sts_fire       (sts_fire),
    .status_count   (status_count),
    .busy           (busy)
  );

  // error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
    if (errors > 20) begin
      $display("RING TEST FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // ring driver
  // Flits are driven on the falling edge. A flit may carry a write that the
  // scoreboard expects, entered when its last flit goes out.
  typedef struct {
    logic        valid;
    logic [15:0] data;
    bit          queued;
    logic [40:0] entry;
  } flit_t;

  flit_t   flits[$];
  int      flits_sent = 0;

  // scoreboard of queued writes, in the order sent
  logic [40:0] sent_entry[$];
  realtime     sent_time[$];
  bit          sent_losable[$];
  int          next_pop = 0;
  int          pops     = 0;

  // core reset intervals, for writes that meet a core reset
  realtime core_fall[$];
  realtime core_rise[$];

  always @(negedge ring_clk) begin
    flit_t flit;
    if (!ring_reset_n) begin
      flits.delete();
      ring_in_valid <= 1'b0;
    end else if (flits.size() > 0) begin
      flit = flits.pop_front();
      ring_in_valid <= flit.valid;
      ring_in_data  <= flit.data;
      flits_sent++;
      if (flit.queued) begin
        sent_entry.push_back(flit.entry);
        sent_time.push_back($realtime);
        sent_losable.push_back(1'b0);
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 16'hDEAD;
    end
  end

  function automatic logic [15:0] header(input logic [1:0] kind, input logic [3:0] hops, input logic [9:0] address);
    return {kind, hops, address};
  endfunction

  function automatic bit is_queued(input logic [9:0] address);
    return address == ADDRESS_CONTROL || address[9:8] == 2'b01;
  endfunction

  task automatic send_frame(input logic [1:0] kind, input logic [3:0] hops, input logic [9:0] address,
                            input logic [31:0] value);
    flit_t flit;
    flit.queued = 1'b0;
    flit.entry  = '0;
    flit.valid  = 1'b1;
    flit.data   = header(kind, hops, address);
    flits.push_back(flit);
    flit.data = value[15:0];
    flits.push_back(flit);
    flit.data   = value[31:16];
    flit.queued = kind == KIND_WRITE && hops == 4'd0 && is_queued(address);
    flit.entry  = {address[8:0], value};
    flits.push_back(flit);
  endtask

  task automatic send_idle(input int cycles);
    flit_t flit;
    flit.valid  = 1'b0;
    flit.data   = 16'hBEEF;
    flit.queued = 1'b0;
    flit.entry  = '0;
    repeat (cycles) flits.push_back(flit);
  endtask

  task automatic wait_sent();
    while (flits.size() > 0) begin
      @(posedge ring_clk);
    end
    repeat (3) @(posedge ring_clk);
  endtask

  // Each write carries a sequence number in its upper half, so a replayed or
  // reordered entry cannot match another one.
  int sequence_number = 1;

  function automatic logic [31:0] unique_value();
    logic [31:0] value;
    value = {sequence_number[15:0], 16'($urandom())};
    sequence_number++;
    return value;
  endfunction

  // ring reference model
  // The station's output at each edge is predicted from its input at the edge
  // before. Read responses are collected in order.
  typedef enum {PASS, TAKE, ANSWER} mode_t;

  int          model_position = 0;
  mode_t       model_mode     = PASS;
  logic        predicted_valid = 1'b0;
  logic [15:0] predicted_data;
  int          predicted_response = 0;
  logic [15:0] response_low;
  logic [31:0] responses[$];
  int          checked_flits = 0;

  // Checks start once the resets have acted on the random start state.
  bit checking = 1'b0;

  initial begin
    #(RESET_TIME / 2);
    checking = 1'b1;
  end

  always @(posedge ring_clk) begin
    logic [1:0] kind;
    logic [3:0] hops;

    if (!checking) begin
      predicted_valid = 1'b0;
    end else if (ring_out_valid !== (predicted_valid && ring_reset_n)) begin
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, predicted_valid && ring_reset_n));
    end else if (ring_out_valid && predicted_response == 0 && ring_out_data !== predicted_data) begin
      fail($sformatf("ring_out_data %h, expected %h", ring_out_data, predicted_data));
    end else if (ring_out_valid) begin
      checked_flits++;
    end
    if (ring_out_valid && predicted_response == 1) begin
      response_low = ring_out_data;
    end
    if (ring_out_valid && predicted_response == 2) begin
      responses.push_back({ring_out_data, response_low});
    end

    predicted_valid    = 1'b0;
    predicted_response = 0;
    predicted_data     = ring_in_data;
    if (!ring_reset_n) begin
      model_position = 0;
    end else if (ring_in_valid) begin
      if (model_position == 0) begin
        kind = ring_in_data[15:14];
        hops = ring_in_data[13:10];
        model_mode      = PASS;
        predicted_valid = 1'b1;
        if ((kind == KIND_WRITE || kind == KIND_READ) && hops != 4'd0) begin
          predicted_data[13:10] = hops - 4'd1;
        end else if (kind == KIND_WRITE) begin
          model_mode      = TAKE;
          predicted_valid = 1'b0;
        end else if (kind == KIND_READ) begin
          model_mode = ANSWER;
          predicted_data[15:14] = KIND_RESPONSE;
        end
      end else begin
        predicted_valid = model_mode != TAKE;
        if (model_mode == ANSWER) begin
          predicted_response = model_position;
        end
      end
      model_position = (model_position + 1) % 3;
    end
  end

  task automatic read_register(input logic [9:0] address, output logic [31:0] value);
    int waited;
    responses.delete();
    send_frame(KIND_READ, 4'd0, address, 32'h0);
    waited = 0;
    while (responses.size() == 0 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("no response to the read of %h", address));
      value = 'x;
    end else begin
      value = responses.pop_front();
    end
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // core-side model
  // What cfg must hold after the writes it drained. Words that a core reset
  // may have met are not compared until they are written again.
  logic [31:0] image[256];
  bit          image_known[256];
  logic [15:0] model_valid   = 16'd0;
  logic        model_control = 1'b0;
  int          max_stall     = 0;
  int          stall         = 0;
  int          max_occupancy = 0;

  // A write sent while the core was surely in reset must be dropped. One that
  // went out near a core reset may be either dropped or applied.
  function automatic int classify(input realtime sent);
    for (int i = 0; i < core_fall.size(); i++) begin
      if (sent >= core_fall[i] + 20.0 && sent <= core_rise[i] - 10.0) begin
        return 2;
      end
      if (sent >= core_fall[i] - 10.0 && sent <= core_rise[i] + 30.0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic mark_losable();
    for (int i = next_pop; i < sent_entry.size(); i++) begin
      sent_losable[i] = 1'b1;
    end
  endtask

  always @(posedge core_clk) begin
    int match;
    int occupancy;

    if (checking && control !== {31'd0, model_control}) begin
      fail($sformatf("control %h, expected %h", control, model_control));
    end
    if (checking && pattern_valid !== model_valid) begin
      fail($sformatf("pattern_valid %h, expected %h", pattern_valid, model_valid));
    end

    if (!checking || !core_reset_n) begin
      model_valid   = 16'd0;
      model_control = 1'b0;
      image_known   = '{default: 1'b0};
    end else if (fifo_valid && fifo_pop) begin
      pops++;
      match = -1;
      for (int i = next_pop; i < sent_entry.size(); i++) begin
        if (sent_entry[i] === fifo_read_data) begin
          match = i;
          break;
        end
      end
      if (match < 0) begin
        fail($sformatf("the core took %h, which is no write still due", fifo_read_data));
      end else begin
        for (int i = next_pop; i < match; i++) begin
          if (!sent_losable[i] && classify(sent_time[i]) == 0) begin
            fail($sformatf("write %h was lost", sent_entry[i]));
          end
        end
        if (classify(sent_time[match]) == 2) begin
          fail($sformatf("write %h arrived while the core was in reset", fifo_read_data));
        end
        next_pop = match + 1;
      end
      if (fifo_read_data[40]) begin
        image[fifo_read_data[39:32]]       = fifo_read_data[31:0];
        image_known[fifo_read_data[39:32]] = 1'b1;
        model_valid[fifo_read_data[39:36]] = fifo_read_data[35:32] == 4'd15;
      end else begin
        model_control = fifo_read_data[0];
      end
    end

    if (checking && core_reset_n && fifo_valid && !fifo_pop) begin
      stall++;
      if (stall > max_stall) begin
        max_stall = stall;
      end
    end else begin
      stall = 0;
    end

    occupancy = 32'(4'(u_fifo.write_binary - u_fifo.read_binary));
    if (checking && occupancy > max_occupancy && core_reset_n && ring_reset_n) begin
      max_occupancy = occupancy;
    end
  end

  // end-of-phase check: every write that no reset met has arrived
  task automatic check_delivered();
    wait_sent();
    repeat (20) @(posedge ring_clk);
    for (int i = next_pop; i < sent_entry.size(); i++) begin
      if (!sent_losable[i] && classify(sent_time[i]) == 0) begin
        fail($sformatf("write %h never arrived", sent_entry[i]));
      end
    end
    next_pop = sent_entry.size();
  endtask

  // core-side stimulus, driven on the falling edge
  task automatic copy_pattern(input int index);
    logic [31:0] expected[16];
    bit          known[16];
    logic        loaded;
    int          word;
    int          cycles;

    @(negedge core_clk);
    for (int w = 0; w < 16; w++) begin
      expected[w] = image[16 * index + w];
      known[w]    = image_known[16 * index + w];
    end
    loaded    = model_valid[index];
    pat_req   = 1'b1;
    pat_index = 4'(index);
    word      = 0;
    cycles    = 0;
    forever begin
      @(posedge core_clk);
      cycles++;
      if (pat_word_valid) begin
        if (pat_word_addr !== 4'(word)) begin
          fail($sformatf("pattern word %0d came as %0d", word, pat_word_addr));
        end
        if (known[word] && pat_word_data !== expected[word]) begin
          fail($sformatf("pattern %0d word %0d is %h, expected %h", index, word, pat_word_data, expected[word]));
        end
        if (pat_done !== (word == 15)) begin
          fail($sformatf("pat_done %b with word %0d", pat_done, word));
        end
        word++;
      end
      if (pat_done) begin
        if (pat_loaded !== loaded) begin
          fail($sformatf("pat_loaded %b for pattern %0d, expected %b", pat_loaded, index, loaded));
        end
        break;
      end
      if (cycles > 40) begin
        fail("the pattern copy did not finish");
        break;
      end
    end
    @(negedge core_clk);
    pat_req = 1'b0;
    if (word != 16) begin
      fail($sformatf("pattern copy gave %0d words", word));
    end
  endtask

  task automatic core_pulse(input bit descriptor, input bit status);
    @(negedge core_clk);
    desc_fire = descriptor;
    sts_fire  = status;
    @(negedge core_clk);
    desc_fire = 1'b0;
    sts_fire  = 1'b0;
  endtask

  // ring stimulus
  task automatic load_pattern(input int index, input int words);
    for (int w = 0; w < words; w++) begin
      send_frame(KIND_WRITE, 4'd0, 10'h100 + 10'(16 * index + w), unique_value());
    end
  endtask

  task automatic write_control(input logic bit0);
    logic [31:0] value;
    value    = unique_value();
    value[0] = bit0;
    send_frame(KIND_WRITE, 4'd0, ADDRESS_CONTROL, value);
  endtask

  // Lets the status handshake carry the latest core state across.
  task automatic settle();
    wait_sent();
    repeat (16) @(posedge ring_clk);
  endtask

  task automatic expect_status(input int count, input bit expect_busy, input bit dropped);
    expect_register(ADDRESS_STATUS, {14'd0, dropped, expect_busy, 16'(count)});
  endtask

  // reset control
  task automatic assert_resets(input bit core, input bit ring);
    if (core) begin
      core_rst_n = 1'b0;
      core_fall.push_back($realtime);
      core_rise.push_back(1.0e9);
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    mark_losable();
  endtask

  task automatic release_resets(input bit core, input bit ring);
    if (core) begin
      core_rst_n = 1'b1;
      core_rise[core_rise.size() - 1] = $realtime;
    end
    if (ring) begin
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic wait_ring_running();
    while (!ring_reset_n) begin
      @(negedge ring_clk);
    end
  endtask

  // Once the station has left reset, flits driven from the next falling edge
  // reach it at the first rising edge after the synchronized release.
  task automatic ring_reset_pulse(input realtime length);
    assert_resets(1'b0, 1'b1);
    #(length);
    release_resets(1'b0, 1'b1);
    @(posedge ring_reset_n);
  endtask

  int   core_count = 0;
  int   in_flight  = 0;
  logic [31:0] value;

  // test sequence
  initial begin
    image_known = '{default: 1'b0};
    core_fall.push_back(0.0);
    core_rise.push_back(1.0e9);

    // power-up with both resets, released a few ns apart
    #(RESET_TIME);
    release_resets(1'b1, 1'b0);
    #(0.001 * real'($urandom_range(3000)));
    release_resets(1'b0, 1'b1);
    @(posedge ring_reset_n);

    // first frame in the first cycle after the release
    write_control(1'b1);
    check_delivered();
    if (model_control !== 1'b1) begin
      fail("the first write after reset was not applied");
    end

    // every register
    settle();
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_CONTROL, 32'h0000_0001);
    expect_status(0, 1'b0, 1'b0);
    expect_register(ADDRESS_PAT_VALID, 32'h0);
    expect_register(10'h004, 32'h0);
    expect_register(10'h0FF, 32'h0);
    expect_register(10'h100, 32'h0);
    expect_register(10'h1FF, 32'h0);
    expect_register(10'h200, 32'h0);
    expect_register(10'h3FF, 32'h0);

    // control written as a whole word, read back as bit 0 alone
    send_frame(KIND_WRITE, 4'd0, ADDRESS_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDRESS_CONTROL, 32'h0);
    send_frame(KIND_WRITE, 4'd0, ADDRESS_CONTROL, 32'h1234_5679);
    expect_register(ADDRESS_CONTROL, 32'h1);
    send_frame(KIND_WRITE, 4'd0, ADDRESS_ID, 32'h1111_1111);
    send_frame(KIND_WRITE, 4'd0, ADDRESS_STATUS, 32'h2222_2222);
    send_frame(KIND_WRITE, 4'd0, 10'h200, 32'h3333_3333);
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_status(0, 1'b0, 1'b0);
    check_delivered();

    // frames for other stations, and frames passing unchanged
    for (int hops = 1; hops <= 2; hops++) begin
      send_frame(KIND_WRITE, 4'(hops), ADDRESS_CONTROL, 32'h0);
      send_frame(KIND_WRITE, 4'(hops), 10'h105, 32'hCAFE_0000 + hops);
      send_frame(KIND_READ, 4'(hops), ADDRESS_ID, 32'h0);
      send_frame(KIND_RESPONSE, 4'(hops), ADDRESS_STATUS, 32'h5555_AAAA);
      send_frame(KIND_OTHER, 4'(hops), 10'h2A5, 32'h0F0F_F0F0);
    end
    send_frame(KIND_RESPONSE, 4'd0, ADDRESS_ID, 32'h7777_8888);
    send_frame(KIND_OTHER, 4'd0, 10'h3C3, 32'h9999_6666);
    send_frame(KIND_WRITE, 4'd15, 10'h1F0, 32'hABCD_EF01);
    check_delivered();
    expect_register(ADDRESS_CONTROL, 32'h1);
    if (model_valid !== 16'd0) begin
      fail("a write for another station was applied");
    end

    // pattern loads, frames back to back at the full ring rate
    for (int p = 0; p < 4; p++) begin
      load_pattern(p, 16);
    end
    check_delivered();
    settle();
    expect_register(ADDRESS_PAT_VALID, 32'h0000_000F);
    for (int p = 0; p < 4; p++) begin
      copy_pattern(p);
    end

    // a rewritten word clears the valid bit until word 15 comes again
    load_pattern(1, 4);
    check_delivered();
    settle();
    expect_register(ADDRESS_PAT_VALID, 32'h0000_000D);
    copy_pattern(1);
    load_pattern(1, 16);
    load_pattern(9, 16);
    check_delivered();
    settle();
    expect_register(ADDRESS_PAT_VALID, 32'h0000_020F);

    // loads at full rate while two back-to-back copies stall the drain
    max_stall = 0;
    fork
      begin
        load_pattern(5, 16);
        load_pattern(6, 16);
        write_control(1'b0);
      end
      begin
        repeat (2) @(posedge ring_clk);
        copy_pattern(0);
        copy_pattern(2);
        repeat (30) @(posedge ring_clk);
        copy_pattern(3);
        copy_pattern(9);
      end
    join
    check_delivered();
    settle();
    $display("longest drain stall %0d core cycles, largest occupancy %0d entries", max_stall, max_occupancy);
    // A copy holds the drain for 16 cycles, so some entry must have waited
    // behind one.
    if (max_stall < 10) begin
      fail($sformatf("no write waited behind a pattern copy (longest wait %0d cycles)", max_stall));
    end
    expect_status(0, 1'b0, 1'b0);
    expect_register(ADDRESS_PAT_VALID, 32'h0000_026F);
    copy_pattern(5);
    copy_pattern(6);

    // status count and busy
    core_pulse(1'b1, 1'b0);
    core_pulse(1'b1, 1'b0);
    core_pulse(1'b1, 1'b1);
    settle();
    expect_status(1, 1'b1, 1'b0);
    core_pulse(1'b0, 1'b1);
    settle();
    expect_status(2, 1'b1, 1'b0);
    core_pulse(1'b0, 1'b1);
    settle();
    expect_status(3, 1'b0, 1'b0);
    core_count = 3;

    // ring reset alone in mid-traffic
    load_pattern(7, 16);
    repeat (20 + $urandom_range(15)) @(posedge ring_clk);
    #(0.001 * real'($urandom_range(4999)));
    ring_reset_pulse(RESET_TIME);
    write_control(1'b1);
    load_pattern(8, 16);
    check_delivered();
    settle();
    expect_status(core_count, 1'b0, 1'b0);
    expect_register(ADDRESS_CONTROL, 32'h1);
    expect_register(ADDRESS_PAT_VALID, {16'd0, model_valid});
    if (!model_valid[8] || !model_valid[0]) begin
      fail("patterns were lost by the ring reset");
    end
    copy_pattern(0);
    copy_pattern(8);

    // 13 writes drained, then a ring reset: nothing may come again
    load_pattern(10, 13);
    check_delivered();
    repeat (10) @(posedge ring_clk);
    begin
      int pops_before;
      pops_before = pops;
      ring_reset_pulse(RESET_TIME);
      expect_status(core_count, 1'b0, 1'b0);
      expect_register(ADDRESS_PAT_VALID, {16'd0, model_valid});
      repeat (40) @(posedge ring_clk);
      if (pops != pops_before) begin
        fail($sformatf("the core took %0d entries after the ring reset", pops - pops_before));
      end
    end
    expect_register(ADDRESS_CONTROL, 32'h0);
    load_pattern(10, 16);
    check_delivered();
    copy_pattern(10);

    // core reset alone in mid-traffic: writes during it are dropped
    load_pattern(11, 16);
    repeat (10 + $urandom_range(20)) @(posedge ring_clk);
    #(0.001 * real'($urandom_range(4999)));
    assert_resets(1'b1, 1'b0);
    repeat (6) @(posedge ring_clk);
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_CONTROL, 32'h0);
    load_pattern(12, 3);
    wait_sent();
    #(RESET_TIME);
    release_resets(1'b1, 1'b0);
    core_count = 0;
    check_delivered();
    settle();
    expect_status(0, 1'b0, 1'b1);
    expect_status(0, 1'b0, 1'b0);
    expect_register(ADDRESS_PAT_VALID, 32'h0);
    load_pattern(12, 16);
    write_control(1'b1);
    check_delivered();
    settle();
    expect_register(ADDRESS_PAT_VALID, 32'h0000_1000);
    copy_pattern(12);
    if (model_control !== 1'b1) begin
      fail("CONTROL was not applied after the core reset");
    end

    // both resets in mid-traffic
    load_pattern(13, 16);
    repeat (10 + $urandom_range(20)) @(posedge ring_clk);
    #(0.001 * real'($urandom_range(4999)));
    assert_resets(1'b1, 1'b1);
    #(RESET_TIME);
    release_resets(1'b1, 1'b0);
    #(0.001 * real'($urandom_range(3000)));
    release_resets(1'b0, 1'b1);
    @(posedge ring_reset_n);
    expect_status(0, 1'b0, 1'b0);
    write_control(1'b1);
    load_pattern(14, 16);
    check_delivered();
    settle();
    expect_status(0, 1'b0, 1'b0);
    expect_register(ADDRESS_PAT_VALID, 32'h0000_4000);
    copy_pattern(14);

    // each reset in every phase of a transfer between the clocks
    // The offsets cover the push, the pointer crossing to the core, the pop
    // and the way back, about 4 ring cycles.
    for (int step = 0; step < 72; step++) begin
      int which;
      which = step % 3;
      load_pattern(15, 1 + step % 4);
      while (flits.size() > 0) begin
        @(negedge ring_clk);
      end
      #(0.83 * real'(step / 3));
      assert_resets(which != 1, which != 0);
      #(RESET_TIME);
      release_resets(which != 1, which != 0);
      if (which != 0) begin
        @(posedge ring_reset_n);
      end
      repeat (8) @(posedge ring_clk);
      load_pattern(15, 16);
      check_delivered();
      if (!model_valid[15]) begin
        fail($sformatf("pattern 15 was not loaded after reset step %0d", step));
      end
      copy_pattern(15);
    end
    settle();
    expect_register(ADDRESS_PAT_VALID, {16'd0, model_valid});

    $display("%0d flits checked, %0d writes taken by the core", checked_flits, pops);
    if (errors == 0) begin
      $display("RING TEST PASS");
    end else begin
      $display("RING TEST FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("RING TEST FAIL");
    $fatal(1, "watchdog");
  end

endmodule
