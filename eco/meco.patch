--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -38,7 +38,8 @@
   localparam logic [9:0] ADDRESS_STATUS    = 10'h002;
   localparam logic [9:0] ADDRESS_PAT_VALID = 10'h003;
 
-  localparam logic [31:0] ID_VALUE = {16'h5044, 4'd0, 4'(LIST_SIZE), 8'h01};
+  // low byte 0x02: the base with the metal-only admission fix
+  localparam logic [31:0] ID_VALUE = {16'h5044, 4'd0, 4'(LIST_SIZE), 8'h02};
 
   logic [1:0]  position;
   logic        header;
--- a/rtl/tree_ctrl.sv
+++ b/rtl/tree_ctrl.sv
@@ -467,7 +467,12 @@
     if (!rst_n) begin
       admit <= 1'b1;
     end else begin
-      admit <= state == IDLE || ((state == RUN || state == DRAIN || state == DONE) && remaining <= 12'(ADMIT_CYCLES));
+      // DONE counts as idle, so that after a descriptor error the next
+      // codeword is admitted in a cycle that depends on the error alone, not
+      // on the pattern words copied for it. After a decode without error the
+      // count is already at most 1 in DONE.
+      admit <= state == IDLE || state == DONE
+               || ((state == RUN || state == DRAIN || state == DONE) && remaining <= 12'(ADMIT_CYCLES));
     end
   end
 
--- a/tb/llr_source.sv
+++ b/tb/llr_source.sv
@@ -32,6 +32,7 @@
   longint desc_taken_cycle[int];
   int     accepted_ids[$];
   longint last_beat_cycle[int];
+  longint first_beat_cycle[int];
   int     errors = 0;
 
   bit desc_done;
@@ -94,6 +95,8 @@
       if (!rst_n)
         fail("LLR transfer while core_rst_n is low");
       else if (beat_queue.size() != 0) begin
+        if (!first_beat_cycle.exists(beat_ids[0]))
+          first_beat_cycle[beat_ids[0]] = cycle;
         if (beat_last[0])
           last_beat_cycle[beat_ids[0]] = cycle;
         void'(beat_queue.pop_front());
--- a/tb/polar_dec_tb.sv
+++ b/tb/polar_dec_tb.sv
@@ -144,6 +144,12 @@
   bit     print_cycles = 1'b0;
   bit     compare_cycles = 1'b0;
 
+  // fixed base (eco/meco.patch): ID's low byte, cycles after descriptor
+  // errors, and the way the admission test fills an unloaded pattern
+  bit     fixed_base = 1'b0;
+  bit     error_of[int];
+  bit     use_backdoor = 1'b0;
+
   // case set
   string       cases_root;
   int          list_size = 0;
@@ -256,6 +262,8 @@
       split_list(text, extra_tests);
     print_cycles = $test$plusargs("print_cycles");
     compare_cycles = $test$plusargs("compare_cycles");
+    fixed_base = $test$plusargs("fixed_base");
+    use_backdoor = $test$plusargs("backdoor");
     void'($urandom(seed));
     core_period_ps = longint'(core_period_ns * 1000.0);
     ring_period_ps = longint'(ring_period_ns * 1000.0);
@@ -608,6 +616,7 @@
     end
     if (e.n512)
       n512_id[next_id] = 1'b1;
+    error_of[next_id] = e.status[9];
     u_checker.push(e);
     u_source.push_desc(next_id, d);
     for (int b = 0; b < beats; b++)
@@ -648,8 +657,9 @@
       fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, value, expected, mask));
   endtask
 
+  // The fixed base reads 0x02 in the low byte (polar_dec interface, Registers).
   function automatic logic [31:0] id_value();
-    return {16'h5044, 4'(revision), 4'(list_size), 8'h01};
+    return {16'h5044, 4'(revision), 4'(list_size), fixed_base ? 8'h02 : 8'h01};
   endfunction
 
   function automatic logic [31:0] status_value(input bit busy);
@@ -869,6 +879,7 @@
       "switch":       test_switch();
       "race":         test_race();
       "release":      test_release();
+      "admission":    test_admission();
       default:        fail({"unknown test ", name});
     endcase
     u_ring.drain();
@@ -906,9 +917,11 @@
       step_tests.push_back(test_name);
       step_modes.push_back(pass_modes[p]);
     end
+    // An extra test runs with bit 0 set after passes of the final revision,
+    // and in the base's mode in a run without passes (the fixed base).
     foreach (extra_tests[t]) begin
       step_tests.push_back(extra_tests[t]);
-      step_modes.push_back("set");
+      step_modes.push_back(pass_modes.size() != 0 ? "set" : "");
     end
     cycle_limit *= step_tests.size();
 
@@ -920,7 +933,8 @@
         set_mode(step_modes[p]);
       first_id = next_id;
       run_test(step_tests[p]);
-      if (p < step_tests.size() - extra_tests.size())
+      // the admission test has no 512-LLR codeword to measure
+      if (p < step_tests.size() - extra_tests.size() && step_tests[p] != "admission")
         report_figures(first_id, next_id, mode == MODE_SET ? "dcrc_" : "");
       if (p == 0)
         cycle_records(next_id);
@@ -1915,10 +1929,37 @@
     return {taken, beat, status};
   endfunction
 
+  // The fixed base admits the next codeword's beats from the cycle after a
+  // descriptor error's check, where the base may wait one cycle more (polar_dec
+  // interface, Flow control and throughput): always after an error at N = 256
+  // and 512, and at N = 128 and length code 3 when the copied pattern words
+  // give a schedule over 400 cycles. Each such error can bring the codewords
+  // behind it one cycle earlier, and a codeword that waits for the one before
+  // takes that on, so on the fixed base a codeword may come earlier than in
+  // the base by at most one cycle for each error codeword before it in the
+  // pass, in each of its three cycles, and never later. A codeword with no
+  // error before it must match exactly.
+  function automatic bit earlier_by_at_most(input logic [95:0] seen, input logic [95:0] base, input int limit);
+    logic [31:0] s;
+    logic [31:0] b;
+    for (int k = 0; k < 3; k++) begin
+      s = seen[32 * k +: 32];
+      b = base[32 * k +: 32];
+      if (s === 32'hffff_ffff || b === 32'hffff_ffff) begin
+        if (s !== b)
+          return 1'b0;
+      end else if (s > b || b - s > 32'(limit))
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
   task automatic cycle_records(input int count);
     string       path = $sformatf("%s/dcrc_cycles/%s_%0d.hex", cases_root, test_name, seed);
     int          file;
     int          differ = 0;
+    int          errors_before = 0;
+    string       earlier = "";
     logic [95:0] seen;
 
     if (print_cycles) begin
@@ -1945,12 +1986,27 @@
       seen = cycles_of(id);
       if (seen !== base_cycles[id + 1]) begin
         differ++;
-        fail($sformatf("cycles of codeword id %0d (descriptor, last beat, status): %0d %0d %0d, the base %0d %0d %0d",
-                       id, seen[95:64], seen[63:32], seen[31:0], base_cycles[id + 1][95:64],
-                       base_cycles[id + 1][63:32], base_cycles[id + 1][31:0]));
+        if (fixed_base && earlier_by_at_most(seen, base_cycles[id + 1], errors_before))
+          earlier = {earlier, $sformatf(" %0d (%0d %0d %0d)", id,
+                                        int'(seen[95:64]) - int'(base_cycles[id + 1][95:64]),
+                                        int'(seen[63:32]) - int'(base_cycles[id + 1][63:32]),
+                                        int'(seen[31:0]) - int'(base_cycles[id + 1][31:0]))};
+        else if (fixed_base)
+          fail($sformatf("cycles of codeword id %0d (descriptor, last beat, status): %0d %0d %0d, the base %0d %0d %0d; with %0d error codewords before it the fixed base may be up to as many cycles earlier, never later",
+                         id, seen[95:64], seen[63:32], seen[31:0], base_cycles[id + 1][95:64],
+                         base_cycles[id + 1][63:32], base_cycles[id + 1][31:0], errors_before));
+        else
+          fail($sformatf("cycles of codeword id %0d (descriptor, last beat, status): %0d %0d %0d, the base %0d %0d %0d",
+                         id, seen[95:64], seen[63:32], seen[31:0], base_cycles[id + 1][95:64],
+                         base_cycles[id + 1][63:32], base_cycles[id + 1][31:0]));
       end
+      if (error_of.exists(id) && error_of[id])
+        errors_before++;
     end
     note($sformatf("cycles of %0d codewords against %s: %0d differ", count, path, differ));
+    if (fixed_base)
+      note($sformatf("descriptor errors: %0d codewords; earlier than the base behind one, as id (descriptor, last beat, status):%s",
+                     errors_before, earlier == "" ? " none" : earlier));
   endtask
 
   // blind decodes with the enable set
@@ -2241,4 +2297,207 @@
     end
   endtask
 
+  // admission after a descriptor error, on the fixed base
+
+  // The fixed base admits the next codeword's beats from the cycle after an
+  // error's check whatever the pattern memory holds, so after an error on a
+  // pattern that was never written the next first beat must come in the same
+  // cycle as after an error on a loaded pattern (polar_dec interface, Flow
+  // control and throughput). In the base it follows the schedule length that
+  // the decoder counted from the copied words. Only N = 128 and length code 3
+  // can show it (at N = 256 and 512 the schedule is over 400 cycles whatever
+  // the words), and the reference must be a loaded pattern with few
+  // information leaves, since random words fill about 30 of the 32.
+  localparam int ADMISSION_STATES = 6;
+
+  // A never-written pattern holds what its SRAM powered up with. The bench
+  // gives such a pattern several random states in one run in one of two ways:
+  // * through the ring (the default, and the only way in the sign-off tool's
+  //   runs, whose bench must not reach into the design): words 0 to 14 are
+  //   written with random values. Word 15 is not written, so the pattern stays
+  //   unloaded (PAT_VALID is checked), and the decoder's copy at decode start
+  //   reads these words as it would read power-up contents. Only words 0 to 3
+  //   count at N = 128 and length code 3.
+  // * with +backdoor, in eco/meco_bench.sh only: eco/meco_backdoor.sv, which
+  //   that script binds in, writes all 16 words straight into the pattern
+  //   SRAM's model, so the words reach it without any ring write (the load
+  //   before still writes word 0 of every unloaded pattern, as every load of
+  //   the bench does).
+  bit          backdoor_present = 1'b0;
+  event        backdoor_go;
+  int          backdoor_pattern;
+  logic [31:0] state_words [16];
+  logic [31:0] drawn_words [ADMISSION_STATES][16];
+  int          backdoors_done = 0;
+
+  // Schedule length of an N = 128 decode on these pattern bits, by the
+  // specification (Tree traversal): 215 cycles, plus 8 for each information
+  // leaf with an even index and 9 for each odd one, 6 for the last.
+  function automatic int schedule_128(input logic [127:0] bits);
+    int length = 215;
+    for (int leaf = 0; leaf < 32; leaf++)
+      if (bits[4 * leaf +: 4] != 4'd0)
+        length += leaf == 31 ? 6 : leaf % 2 == 0 ? 8 : 9;
+    return length;
+  endfunction
+
+  // A codeword whose descriptor has an error: random beats, no payload word,
+  // and an error status with the descriptor's tag.
+  task automatic queue_error(input logic [63:0] d, input int index);
+    expect_t e;
+    int      beats = beats_of(d[1:0]);
+
+    e = '0;
+    e.id = next_id;
+    e.index = index;
+    e.set_name = set_tag;
+    e.status = {16'h0000, 5'b00000, 1'b0, 1'b1, 1'b0, d[37:30]};
+    e.status_on = e.status;
+    error_of[next_id] = 1'b1;
+    u_checker.push(e);
+    u_source.push_desc(next_id, d);
+    for (int b = 0; b < beats; b++)
+      u_source.push_beat(next_id, {$urandom(), $urandom(), $urandom()}, b == beats - 1);
+    next_id++;
+    codewords_queued++;
+  endtask
+
+  // From idle, the error codeword d and then codeword follower of the set;
+  // gap is the count of cycles from the error's last beat to the follower's
+  // first beat, the same measure for every pair.
+  task automatic admission_pair(input logic [63:0] d, input int follower, input string what, output longint gap);
+    int id;
+
+    wait_checked();
+    quiet(40);
+    id = next_id;
+    queue_error(d, follower);
+    queue_codeword(follower);
+    wait_checked();
+    checks++;
+    if (!u_source.last_beat_cycle.exists(id) || !u_source.first_beat_cycle.exists(id + 1)) begin
+      fail($sformatf("admission: %s: the beats of the error codeword or of the next one were not taken", what));
+      gap = -1;
+      return;
+    end
+    gap = u_source.first_beat_cycle[id + 1] - u_source.last_beat_cycle[id];
+    // Beats that the admission did not hold would show nothing of it.
+    if (gap <= 1)
+      fail($sformatf("admission: %s: the next codeword's first beat came %0d cycles after the error's last beat, not held by the admission",
+                     what, gap));
+  endtask
+
+  // The words of state, drawn at the start of the test, into pattern through
+  // the ring or the backdoor.
+  task automatic random_state(input int state, input int pattern);
+    int done_before = backdoors_done;
+
+    for (int w = 0; w < 16; w++)
+      state_words[w] = drawn_words[state][w];
+    if (use_backdoor) begin
+      @(negedge core_clk);
+      backdoor_pattern = pattern;
+      -> backdoor_go;
+      wait (backdoors_done != done_before);
+    end else begin
+      for (int w = 0; w < 15; w++)
+        write_pattern_word(pattern, w, state_words[w]);
+      u_ring.drain();
+    end
+    settle();
+    check_register("PAT_VALID after random words in an unloaded pattern", ADDRESS_PAT_VALID, {16'h0000, valid_model});
+  endtask
+
+  task automatic test_admission();
+    int           follower = -1;
+    int           loaded_pattern;
+    int           unloaded[$];
+    int           pattern;
+    int           schedule;
+    int           longest = 0;
+    logic [63:0]  good;
+    logic [63:0]  d;
+    logic [127:0] bits;
+    longint       reference;
+    longint       reference_code3;
+    longint       gap;
+    string        text = "";
+    string        way = use_backdoor ? "the backdoor" : "ring writes";
+
+    if (use_backdoor && !backdoor_present) begin
+      fail("admission: +backdoor, but eco/meco_backdoor.sv is not bound into this build");
+      finish_run();
+    end
+    load_set("errors");
+    load_patterns(set_loaded);
+    // drawn before any decode, so that the base and the fixed base get the
+    // same states from one seed
+    for (int s = 0; s < ADMISSION_STATES; s++)
+      for (int w = 0; w < 16; w++)
+        drawn_words[s][w] = $urandom();
+
+    // The codeword after each error: a good one of N = 128 with A = 12, whose
+    // loaded pattern therefore has K = 36 and is the reference's.
+    for (int i = 0; i < codeword_count && follower < 0; i++)
+      if (desc_memory[i][1:0] == 2'd0 && desc_memory[i][13:6] == 8'd12 && error_kind(i, set_loaded) == 0)
+        follower = i;
+    for (int p = 0; p < 16; p++)
+      if (!set_loaded[p])
+        unloaded.push_back(p);
+    if (follower < 0 || unloaded.size() == 0) begin
+      fail($sformatf("admission: set errors needs a good N = 128 codeword with A = 12 (%0d) and an unloaded pattern (%0d)",
+                     follower, unloaded.size()));
+      return;
+    end
+    good = desc_memory[follower];
+    loaded_pattern = pattern_of(follower);
+    bits = {pattern_memory[16 * loaded_pattern + 3], pattern_memory[16 * loaded_pattern + 2],
+            pattern_memory[16 * loaded_pattern + 1], pattern_memory[16 * loaded_pattern]};
+    schedule = schedule_128(bits);
+    if ($countones(bits) != 36 || schedule > 400)
+      fail($sformatf("admission: loaded pattern %0d has K = %0d and a schedule of %0d cycles at N = 128, the reference needs K = 36 and at most 400",
+                     loaded_pattern, $countones(bits), schedule));
+
+    // the reference: an error on the loaded K = 36 pattern at N = 128 (A = 13
+    // gives a count error), and length code 3 on it, which must agree
+    d = good;
+    d[13:6] = 8'd13;
+    admission_pair(d, follower, $sformatf("N = 128 error on loaded pattern %0d", loaded_pattern), reference);
+    d = good;
+    d[1:0] = 2'd3;
+    admission_pair(d, follower, $sformatf("length code 3 on loaded pattern %0d", loaded_pattern), reference_code3);
+    checks++;
+    if (reference_code3 != reference)
+      fail($sformatf("admission: after length code 3 on loaded pattern %0d the next codeword's first beat came %0d cycles after the error's last beat, %0d after an N = 128 error on it",
+                     loaded_pattern, reference_code3, reference));
+
+    for (int s = 0; s < ADMISSION_STATES; s++) begin
+      pattern = unloaded[s % unloaded.size()];
+      random_state(s, pattern);
+      bits = {state_words[3], state_words[2], state_words[1], state_words[0]};
+      schedule = schedule_128(bits);
+      longest = schedule > longest ? schedule : longest;
+      text = {text, $sformatf(" %0d:%0d", pattern, schedule)};
+      for (int code = 0; code < 4; code += 3) begin
+        d = good;
+        d[5:2] = 4'(pattern);
+        d[1:0] = 2'(code);
+        admission_pair(d, follower, $sformatf("length code %0d on unloaded pattern %0d", code, pattern), gap);
+        checks++;
+        if (gap != reference)
+          fail($sformatf("admission: after an error on unloaded pattern %0d with random words (state %0d, length code %0d, words 3 to 0 %h, a schedule of %0d cycles by them) the next codeword's first beat came %0d cycles after the error's last beat, %0d after an error on loaded N = 128 pattern %0d with K = 36",
+                         pattern, s, code, bits, schedule, gap, reference, loaded_pattern));
+      end
+    end
+    // States that all gave short schedules could not tell the base's admission from the fixed base's.
+    checks++;
+    if (longest <= 400)
+      fail($sformatf("admission: no random state gives a schedule over 400 cycles at N = 128 (longest %0d)", longest));
+    note($sformatf("admission: %0d cycles from an error's last beat to the next first beat after an error on loaded pattern %0d (K = 36, schedule %0d); %0d random states by %s as pattern:schedule%s",
+                   reference, loaded_pattern, schedule_128({pattern_memory[16 * loaded_pattern + 3], pattern_memory[16 * loaded_pattern + 2],
+                   pattern_memory[16 * loaded_pattern + 1], pattern_memory[16 * loaded_pattern]}),
+                   ADMISSION_STATES, way, text));
+    $display("FIGURE admission_gap_cycles %0d", reference);
+  endtask
+
 endmodule
