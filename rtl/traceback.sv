// Traceback store, backward passes and winner choice. dec_core fills one half
// of a ping-pong store with a word per information leaf while the other half
// is traced. Pass 1 follows every path from its final slot down to word 0 and
// accumulates the CRC-24C syndrome of its deinterleaved bits, then a scan picks
// the winner, and pass 2 follows the winner alone to fill the payload register
// in out_fmt. Codewords leave in the order they were closed.
module traceback
  import polar_pkg::*;
#(
  parameter int LIST_SIZE = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // store writes from dec_core
  output logic                      tb_free,
  input  logic                      tb_wr_en,
  input  logic [6:0]                tb_wr_addr,
  input  logic [7*LIST_SIZE+3:0]    tb_wr_data,
  input  logic                      tb_done,
  input  logic [7:0]                tb_words,
  input  logic [12*LIST_SIZE-1:0]   tb_metrics,
  input  logic [15:0]               tb_offset,
  // descriptor length, pattern and reserved bits and CONTROL unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]               tb_desc,
  input  logic [31:0]               tb_control,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      tb_error,

  // payload register writes
  input  logic                      pay_free,
  output logic [3:0]                pay_we,
  output logic [31:0]               pay_index,
  output logic [3:0]                pay_bit,

  // one output job per codeword
  output logic                      job_valid,
  input  logic                      job_ready,
  output logic [2:0]                job_words,
  output logic [4:0]                job_tail,
  output logic [31:0]               job_status
);

  localparam int L = LIST_SIZE;
  localparam int PW = $clog2(LIST_SIZE);
  localparam int TB_W = 7 * LIST_SIZE + 4;
  localparam int PARENT_LSB = 4 * L;
  localparam int MASK_LSB = 4 * L + PW * L;
  localparam int GROUPS = K_MAX / 4;
  localparam int QUEUE_DEPTH = 12;
  localparam logic [23:0] CRC_POLY = 24'hB2B117;

  // The CRC bits occupy frame positions 140 to 163 whatever A is.
  localparam logic [7:0] FIRST_CRC_POSITION = 8'(K_MAX - CRC_W);

  typedef enum logic [2:0] {
    IDLE,
    PASS1,
    CHECK,
    SCAN,
    WAIT_PAYLOAD,
    PASS2,
    FINISH
  } state_t;

  function automatic logic [23:0] times_x(input logic [23:0] value);
    return {value[22:0], 1'b0} ^ (value[23] ? CRC_POLY : 24'd0);
  endfunction

  function automatic logic [23:0] times_x8(input logic [23:0] value);
    logic [23:0] result;
    result = value;
    for (int step = 0; step < 8; step++) begin
      result = times_x(result);
    end
    return result;
  endfunction

  // 24 ones times x^shift, for shift 0 to 7
  function automatic logic [8*24-1:0] ones_table();
    logic [8*24-1:0] table_bits;
    logic [23:0] value;
    value = 24'hFFFFFF;
    for (int shift = 0; shift < 8; shift++) begin
      table_bits[24 * shift +: 24] = value;
      value = times_x(value);
    end
    return table_bits;
  endfunction

  localparam logic [8*24-1:0] ONES_SHIFTED = ones_table();

  function automatic logic [2:0] count_ones(input logic [3:0] value);
    return 3'(value[0]) + 3'(value[1]) + 3'(value[2]) + 3'(value[3]);
  endfunction

  state_t state;

  // half bookkeeping
  logic [1:0]          half_full;
  logic                write_half;
  logic                read_half;
  logic                close_half;
  logic                release_half;
  logic [1:0]          half_full_next;
  logic                write_half_next;

  // codeword information of each half
  logic [7:0]          half_words [2];
  logic [12*L-1:0]     half_metrics [2];
  logic [15:0]         half_offset [2];
  logic [7:0]          half_a_len [2];
  logic [15:0]         half_rnti [2];
  logic [7:0]          half_tag [2];
  logic [1:0]          half_error;

  // current codeword
  logic [7:0]          words;
  logic [12*L-1:0]     metrics;
  logic [7:0]          a_len;
  logic [7:0]          k_bits;
  logic [7:0]          frame_skip;

  // store ports
  logic [1:0]          mem_en;
  logic [1:0]          mem_wr;
  logic [6:0]          mem_addr [2];
  logic [63:0]         mem_wr_data;
  logic [63:0]         mem_rd_data [2];
  logic [TB_W-1:0]     read_word;

  // pass engine
  logic                engine_run;
  logic                engine_start;
  logic                advance;
  logic                read_en;
  logic [6:0]          read_addr;
  logic [7:0]          read_left;
  logic                fetch_valid;
  logic                fetch_last;
  logic [3:0]          slot_bits [L];
  logic [PW-1:0]       slot_parent [L];
  logic [PW-1:0]       lane_slot [L];
  logic [3:0]          lane_bits [L];
  logic [PW-1:0]       lane_parent [L];
  logic                extract_valid;
  logic                extract_last;
  logic [3:0]          extract_mask;
  logic [3:0]          extract_bits [L];
  logic [2:0]          need;
  logic [2:0]          pop_count;
  logic [3:0]          rank [4];
  logic                pop_valid;
  logic                pop_last;
  logic [3:0]          pop_mask;
  logic [3:0]          pop_bits [L];
  logic [7:0]          pop_position [4];
  logic                pass1_done;
  logic                pass2_done;

  // interleaver walk
  logic                walk_start;
  logic                walk_more;
  logic [5:0]          walk_group;
  logic                walk_load;
  logic [31:0]         table_entries;
  logic                table_load;
  logic                table_valid;
  logic [31:0]         table_read;
  logic [7:0]          table_position [4];
  logic [3:0]          table_keep;
  logic [7:0]          packed_position [4];
  logic [2:0]          packed_count;
  logic                walk_valid;
  logic [2:0]          walk_count;
  logic [7:0]          walk_position [4];
  logic                push;

  // position queue between the walk and the pass
  logic [7:0]          queue [QUEUE_DEPTH];
  logic [3:0]          queue_count;
  logic [3:0]          queue_base;
  logic [7:0]          queue_shifted [QUEUE_DEPTH];

  // CRC
  logic [23:0]         syndrome [4];
  logic                term_valid;
  logic                term_last;
  logic [23:0]         crc_term [4];
  logic [3:0]          term_bits [L];
  logic [23:0]         crc [L];
  logic [23:0]         crc_step [L];
  logic [23:0]         crc_target;
  logic [4:0]          target_steps;
  logic [L-1:0]        crc_ok;

  // winner
  logic [PW-1:0]       scan_index;
  logic                scan_pass;
  logic [11:0]         scan_metric;
  logic [12:0]         scan_key;
  logic [12:0]         best_key;
  logic [PW-1:0]       winner;
  logic [16:0]         metric_sum;
  logic [15:0]         status_metric;

  // store halves
  assign close_half = tb_done;
  assign release_half = pass2_done || (state == IDLE && half_full[read_half] && half_error[read_half]);

  always_comb begin
    half_full_next = half_full;
    if (close_half) begin
      half_full_next[write_half] = 1'b1;
    end
    if (release_half) begin
      half_full_next[read_half] = 1'b0;
    end
  end

  assign write_half_next = write_half ^ close_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_full <= 2'b00;
      write_half <= 1'b0;
      read_half <= 1'b0;
      tb_free <= 1'b1;
    end else begin
      half_full <= half_full_next;
      write_half <= write_half_next;
      read_half <= read_half ^ release_half;
      tb_free <= !half_full_next[write_half_next];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_error <= 2'b00;
    end else if (close_half) begin
      half_error[write_half] <= tb_error;
    end
  end

  always_ff @(posedge clk) begin
    if (close_half) begin
      half_words[write_half] <= tb_words;
      half_metrics[write_half] <= tb_metrics;
      half_offset[write_half] <= tb_offset;
      half_a_len[write_half] <= tb_desc[13:6];
      half_rnti[write_half] <= tb_desc[29:14];
      half_tag[write_half] <= tb_desc[37:30];
    end
  end

  assign words = half_words[read_half];
  assign metrics = half_metrics[read_half];
  assign a_len = half_a_len[read_half];
  assign k_bits = a_len + 8'(CRC_W);

  // frame offset, 164 - K
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      frame_skip <= 8'(K_MAX - CRC_W) - a_len;
    end
  end

  // store memories
  assign mem_wr_data = 64'(tb_wr_data);

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign mem_wr[half] = tb_wr_en && write_half == half;
    assign mem_en[half] = mem_wr[half] || (read_en && read_half == half);
    assign mem_addr[half] = mem_wr[half] ? tb_wr_addr : read_addr;

    mem_sp128x64 u_store (
      .clk     (clk),
      .en      (mem_en[half]),
      .wr      (mem_wr[half]),
      .addr    (mem_addr[half]),
      .wr_data (mem_wr_data),
      .rd_data (mem_rd_data[half])
    );
  end

  assign read_word = TB_W'(mem_rd_data[read_half]);

  // read-side sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (half_full[read_half]) begin
            state <= half_error[read_half] ? FINISH : PASS1;
          end
        end
        PASS1: begin
          if (pass1_done) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= SCAN;
        end
        SCAN: begin
          if (scan_index == PW'(L - 1)) begin
            state <= WAIT_PAYLOAD;
          end
        end
        WAIT_PAYLOAD: begin
          if (pay_free) begin
            state <= PASS2;
          end
        end
        PASS2: begin
          if (pass2_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (job_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign engine_start = (state == IDLE && half_full[read_half] && !half_error[read_half]) || (state == WAIT_PAYLOAD && pay_free);
  assign engine_run = state == PASS1 || state == PASS2;
  assign walk_start = (state == IDLE && engine_start) || pass1_done;

  // A word waits in the extract register until the queue holds a frame
  // position for each of its information bits, and everything before it
  // holds too. The store keeps its read data while it is not read.
  assign need = count_ones(extract_mask);
  assign advance = !extract_valid || queue_count >= 4'(need);
  assign pop_count = (extract_valid && advance) ? need : 3'd0;
  assign read_en = engine_run && advance && read_left != 8'd0;

  // read issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_left <= 8'd0;
      fetch_valid <= 1'b0;
    end else if (engine_start) begin
      read_left <= words;
      fetch_valid <= 1'b0;
    end else if (advance) begin
      read_left <= read_left - 8'(read_en);
      fetch_valid <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      read_addr <= 7'(words - 8'd1);
    end else if (read_en) begin
      read_addr <= read_addr - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      fetch_last <= read_left == 8'd1;
    end
  end

  // extract and follow parents
  // Each lane takes the fields of its slot through an AND-OR select, so a
  // slot code at or above L reads zero bits and parent 0.
  for (genvar slot = 0; slot < L; slot++) begin : g_slot
    assign slot_bits[slot] = read_word[4 * slot +: 4];
    assign slot_parent[slot] = read_word[PARENT_LSB + PW * slot +: PW];
  end

  always_comb begin
    for (int lane = 0; lane < L; lane++) begin
      lane_bits[lane] = 4'd0;
      lane_parent[lane] = '0;
      for (int slot = 0; slot < L; slot++) begin
        lane_bits[lane] |= lane_slot[lane] == PW'(slot) ? slot_bits[slot] : 4'd0;
        lane_parent[lane] |= lane_slot[lane] == PW'(slot) ? slot_parent[slot] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_valid <= 1'b0;
    end else if (engine_start) begin
      extract_valid <= 1'b0;
    end else if (advance) begin
      extract_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      for (int lane = 0; lane < L; lane++) begin
        lane_slot[lane] <= PW'(lane);
      end
      if (state == WAIT_PAYLOAD) begin
        lane_slot[0] <= winner;
      end
    end else if (advance && fetch_valid) begin
      for (int lane = 0; lane < L; lane++) begin
        extract_bits[lane] <= lane_bits[lane];
        lane_slot[lane] <= lane_parent[lane];
      end
      extract_mask <= read_word[MASK_LSB +: 4];
      extract_last <= fetch_last;
    end
  end

  // pop
  // Bit j of a word takes the queue entry of its rank among the word's
  // information bits, counted from u3 down, because the pass meets the
  // interleaved bits from c'[K-1] down.
  assign rank[3] = 4'd0;
  assign rank[2] = 4'(extract_mask[3]);
  assign rank[1] = 4'(extract_mask[3]) + 4'(extract_mask[2]);
  assign rank[0] = 4'(extract_mask[3]) + 4'(extract_mask[2]) + 4'(extract_mask[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= engine_run && extract_valid && advance;
    end
  end

  always_ff @(posedge clk) begin
    if (extract_valid && advance) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        pop_position[bit_index] <= queue[rank[bit_index]];
      end
      pop_bits <= extract_bits;
      pop_mask <= extract_mask;
      pop_last <= extract_last;
    end
  end

  assign pass1_done = term_valid && term_last;
  assign pass2_done = state == PASS2 && pop_valid && pop_last;

  // interleaver walk
  // Four pattern entries a cycle are read from entry 163 down, and those of
  // the codeword's frame (164 - K and up) are packed into the queue in order.
  interleaver_table u_interleaver (
    .group   (walk_group),
    .entries (table_entries)
  );

  assign walk_load = table_valid && (!walk_valid || push);
  assign table_load = walk_more && (!table_valid || walk_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_more <= 1'b0;
      table_valid <= 1'b0;
    end else if (walk_start) begin
      walk_more <= 1'b1;
      table_valid <= 1'b0;
    end else if (table_load) begin
      walk_more <= walk_group != 6'd0;
      table_valid <= 1'b1;
    end else if (walk_load) begin
      table_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      walk_group <= 6'(GROUPS - 1);
    end else if (table_load) begin
      walk_group <= walk_group - 6'(walk_group != 6'd0);
      table_read <= table_entries;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      table_position[lane] = table_read[8 * lane +: 8];
      table_keep[lane] = table_position[lane] >= frame_skip;
    end
  end

  always_comb begin
    packed_position = table_position;
    packed_count = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (table_keep[lane]) begin
        packed_position[packed_count[1:0]] = table_position[lane];
        packed_count = packed_count + 3'd1;
      end
    end
  end

  assign push = walk_valid && queue_count <= 4'(QUEUE_DEPTH - 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (walk_start) begin
      walk_valid <= 1'b0;
    end else if (walk_load) begin
      walk_valid <= 1'b1;
    end else if (push) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_position <= packed_position;
      walk_count <= packed_count;
    end
  end

  // position queue
  assign queue_base = queue_count - 4'(pop_count);

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_shifted[entry] = queue[entry];
      for (int shift = 1; shift <= 4; shift++) begin
        if (32'(pop_count) == shift && entry + shift < QUEUE_DEPTH) begin
          queue_shifted[entry] = queue[entry + shift];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
    end else if (walk_start) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_base + (push ? 4'(walk_count) : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue[entry] <= queue_shifted[entry];
      for (int lane = 0; lane < 4; lane++) begin
        if (push && 32'(queue_base) + lane == entry) begin
          queue[entry] <= walk_position[lane];
        end
      end
    end
  end

  // CRC terms
  // The syndrome table read is registered before the accumulate, because
  // each position bit fans out to all four tables.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_syndrome
    crc_syndrome u_syndrome (
      .frame_index (pop_position[bit_index]),
      .syndrome    (syndrome[bit_index])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= state == PASS1 && pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PASS1 && pop_valid) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        crc_term[bit_index] <= pop_mask[bit_index] ? syndrome[bit_index] : 24'd0;
      end
      term_bits <= pop_bits;
      term_last <= pop_last;
    end
  end

  // CRC accumulate
  always_comb begin
    for (int lane = 0; lane < L; lane++) begin
      crc_step[lane] = crc[lane];
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (term_bits[lane][bit_index]) begin
          crc_step[lane] = crc_step[lane] ^ crc_term[bit_index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      for (int lane = 0; lane < L; lane++) begin
        crc[lane] <= 24'd0;
      end
    end else if (term_valid) begin
      crc <= crc_step;
    end
  end

  // The 24 leading ones contribute ones(x) * x^K. It is built in steps of
  // x^8 during pass 1, which always lasts longer than K/8 cycles because the
  // walk yields at most four positions a cycle.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      crc_target <= ONES_SHIFTED[24 * k_bits[2:0] +: 24];
      target_steps <= k_bits[7:3];
    end else if (target_steps != 5'd0) begin
      crc_target <= times_x8(crc_target);
      target_steps <= target_steps - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      for (int lane = 0; lane < L; lane++) begin
        crc_ok[lane] <= crc[lane] == (crc_target ^ {8'd0, half_rnti[read_half]});
      end
    end
  end

  // winner scan
  // Once the scan is over, scan_index may hold an unused code, which reads a
  // failed CRC and metric 0.
  always_comb begin
    scan_pass = 1'b0;
    scan_metric = 12'd0;
    for (int slot = 0; slot < L; slot++) begin
      scan_pass |= scan_index == PW'(slot) && crc_ok[slot];
      scan_metric |= scan_index == PW'(slot) ? metrics[12 * slot +: 12] : 12'd0;
    end
  end

  assign scan_key = {!scan_pass, scan_metric};

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      scan_index <= '0;
    end else if (state == SCAN) begin
      scan_index <= scan_index + PW'(1);
      if (scan_index == '0 || scan_key < best_key) begin
        best_key <= scan_key;
        winner <= scan_index;
      end
    end
  end

  // payload writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_we <= 4'd0;
    end else begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        pay_we[bit_index] <= state == PASS2 && pop_valid && pop_mask[bit_index] && pop_position[bit_index] < FIRST_CRC_POSITION;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      pay_index[8 * bit_index +: 8] <= pop_position[bit_index] - frame_skip;
    end
    pay_bit <= pop_bits[0];
  end

  // job for out_fmt
  assign metric_sum = 17'(half_offset[read_half]) + 17'(best_key[11:0]);
  assign status_metric = metric_sum[16] ? 16'hFFFF : metric_sum[15:0];
  assign job_valid = state == FINISH;

  always_ff @(posedge clk) begin
    if (state == IDLE && half_full[read_half]) begin
      job_words <= 3'd0;
      job_tail <= a_len[4:0];
      job_status <= {16'd0, 6'd0, 1'b1, 1'b0, half_tag[read_half]};
    end else if (state == WAIT_PAYLOAD && pay_free) begin
      job_words <= 3'((a_len + 8'd31) >> 5);
      job_status <= {status_metric, 6'd0, 1'b0, !best_key[12], half_tag[read_half]};
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) tb_done |-> !half_full[write_half]);
  assert property (@(posedge clk) disable iff (!rst_n) tb_wr_en |-> !half_full[write_half]);
  assert property (@(posedge clk) disable iff (!rst_n) state == CHECK |-> target_steps == 5'd0 && queue_count == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n) extract_valid && !advance |-> walk_more || table_valid || walk_valid);
  assert property (@(posedge clk) disable iff (!rst_n) state == SCAN |-> 32'(scan_index) < L);

  for (genvar lane = 0; lane < L; lane++) begin : g_slot_check
    assert property (@(posedge clk) disable iff (!rst_n) advance && fetch_valid |-> 32'(lane_slot[lane]) < L && 32'(lane_parent[lane]) < L);
  end

endmodule
