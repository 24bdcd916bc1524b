// Descriptor and LLR beat source for the polar_dec testbench
module llr_source (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_data,
  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [95:0] llr_data
);

  // settings
  int desc_gap_percent = 0;
  int llr_gap_percent = 0;
  bit hold_beats = 1'b0;
  bit hold_descriptors = 1'b0;
  bit junk = 1'b0;

  // work queues
  logic [63:0] desc_queue[$];
  int          desc_ids[$];
  logic [95:0] beat_queue[$];
  int          beat_ids[$];
  bit          beat_last[$];
  bit          desc_taken[int];

  // results
  int     descriptors_taken = 0;
  int     beats_taken = 0;
  longint desc_taken_cycle[int];
  int     accepted_ids[$];
  longint last_beat_cycle[int];
  int     errors = 0;

  bit desc_done;
  bit llr_done;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t cycle %0d source: %s", $realtime, cycle, text);
  endtask

  function automatic logic [95:0] random_beat();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  task automatic push_desc(input int id, input logic [63:0] desc);
    desc_queue.push_back(desc);
    desc_ids.push_back(id);
  endtask

  task automatic push_beat(input int id, input logic [95:0] beat, input bit last);
    beat_queue.push_back(beat);
    beat_ids.push_back(id);
    beat_last.push_back(last);
  endtask

  // Drops the queues but leaves the ports alone until the next drive slot, so
  // that a wrong ready at the reset edge still shows as a transfer.
  task automatic flush();
    desc_queue.delete();
    desc_ids.delete();
    beat_queue.delete();
    beat_ids.delete();
    beat_last.delete();
  endtask

  function automatic bit gap(input int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  // sample at the edge
  task automatic sample();
    desc_done = 1'b0;
    llr_done = 1'b0;
    if (desc_valid && desc_ready) begin
      desc_done = 1'b1;
      if (!rst_n)
        fail("descriptor transfer while core_rst_n is low");
      else if (desc_queue.size() != 0) begin
        desc_taken[desc_ids[0]] = 1'b1;
        desc_taken_cycle[desc_ids[0]] = cycle;
        accepted_ids.push_back(desc_ids[0]);
        void'(desc_queue.pop_front());
        void'(desc_ids.pop_front());
        descriptors_taken++;
      end
    end
    if (llr_valid && llr_ready) begin
      llr_done = 1'b1;
      if (!rst_n)
        fail("LLR transfer while core_rst_n is low");
      else if (beat_queue.size() != 0) begin
        if (beat_last[0])
          last_beat_cycle[beat_ids[0]] = cycle;
        void'(beat_queue.pop_front());
        void'(beat_ids.pop_front());
        void'(beat_last.pop_front());
        beats_taken++;
      end
    end
  endtask

  // drive after the edge
  task automatic drive();
    if (junk) begin
      desc_valid = 1'($urandom_range(1));
      desc_data = {$urandom(), $urandom()};
      llr_valid = 1'($urandom_range(1));
      llr_data = random_beat();
      return;
    end

    if (!rst_n) begin
      desc_valid = 1'b0;
      llr_valid = 1'b0;
    end

    // an offer stands until it is taken
    if (!desc_valid || desc_done) begin
      if (rst_n && !hold_descriptors && desc_queue.size() != 0 && !gap(desc_gap_percent)) begin
        desc_valid = 1'b1;
        desc_data = desc_queue[0];
      end else begin
        desc_valid = 1'b0;
        desc_data = {$urandom(), $urandom()};
      end
    end

    if (!llr_valid || llr_done) begin
      if (rst_n && !hold_beats && beat_queue.size() != 0 && desc_taken.exists(beat_ids[0])
          && !gap(llr_gap_percent)) begin
        llr_valid = 1'b1;
        llr_data = beat_queue[0];
      end else begin
        llr_valid = 1'b0;
        llr_data = random_beat();
      end
    end
  endtask

  initial begin
    desc_valid = 1'b0;
    desc_data = '0;
    llr_valid = 1'b0;
    llr_data = '0;
    forever begin
      @(posedge clk);
      sample();
      #100ps;
      drive();
    end
  end

endmodule
