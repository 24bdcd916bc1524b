// Ring master and ring_out checker for the polar_dec testbench
module ring_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  typedef enum int {FORWARD, TAKEN, ANSWER} frame_class_t;

  // settings
  int gap_percent = 0;
  bit armed = 1'b0;
  bit junk = 1'b0;

  // frames waiting to be sent, {data, header}
  logic [47:0] frame_queue[$];
  int          ticket_queue[$];
  int          next_ticket = 0;

  // frame on ring_in
  logic [47:0] sending_frame;
  int          sending_ticket = -1;
  int          sending_position = 0;
  int          frames_sent = 0;

  // station as the bench models it
  int           edges_since_release = 0;
  int           parse_position = 0;
  frame_class_t parse_class = FORWARD;
  int           parse_ticket = -1;
  int           driven_tickets[$];
  logic [15:0]  input_flit;
  logic         input_valid;

  // expectation for the next sample
  bit           expect_valid = 1'b0;
  bit           expect_response = 1'b0;
  int           expect_ticket = -1;
  int           expect_half = 0;
  logic [15:0]  expect_data = '0;

  // read results
  logic [31:0] read_data[int];
  bit          read_done[int];
  bit          aborted[int];
  realtime     frame_end[int];

  int flits_checked = 0;
  int frames_checked = 0;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %0t ring: %s", $realtime, text);
  endtask

  function automatic logic [15:0] header(input logic [1:0] kind, input logic [3:0] hops,
                                         input logic [9:0] address);
    return {kind, hops, address};
  endfunction

  function automatic int send(input logic [1:0] kind, input logic [3:0] hops, input logic [9:0] address,
                              input logic [31:0] data);
    int ticket = next_ticket;
    next_ticket++;
    frame_queue.push_back({data, header(kind, hops, address)});
    ticket_queue.push_back(ticket);
    return ticket;
  endfunction

  task automatic write(input logic [9:0] address, input logic [31:0] data);
    void'(send(KIND_WRITE, 4'd0, address, data));
  endtask

  task automatic wait_read(input int ticket, output logic [31:0] data, output bit ok);
    while (!read_done.exists(ticket) && !aborted.exists(ticket))
      @(posedge clk);
    ok = read_done.exists(ticket);
    data = ok ? read_data[ticket] : '0;
  endtask

  task automatic read(input logic [9:0] address, output logic [31:0] data, output bit ok);
    wait_read(send(KIND_READ, 4'd0, address, $urandom()), data, ok);
  endtask

  function automatic bit station_active();
    return rst_n && edges_since_release >= 2;
  endfunction

  function automatic bit idle();
    return frame_queue.size() == 0 && sending_position == 0 && driven_tickets.size() == 0
           && parse_position == 0 && !expect_valid;
  endfunction

  task automatic drain();
    while (!idle())
      @(posedge clk);
    @(posedge clk);
  endtask

  // A reset cuts the frame on ring_in and drops every frame not yet sent.
  always @(negedge rst_n) begin
    foreach (ticket_queue[i])
      aborted[ticket_queue[i]] = 1'b1;
    foreach (driven_tickets[i])
      aborted[driven_tickets[i]] = 1'b1;
    if (sending_ticket >= 0)
      aborted[sending_ticket] = 1'b1;
    frame_queue.delete();
    ticket_queue.delete();
    driven_tickets.delete();
    edges_since_release = 0;
    #1ps;
    if (armed && out_valid !== 1'b0)
      fail("ring_out_valid is not 0 at the assertion of ring_rst_n");
  end

  // ring_out against the flit that the station took at the previous edge
  task automatic check_output();
    if (!armed)
      return;
    if (!station_active() || !expect_valid) begin
      if (out_valid !== 1'b0)
        fail($sformatf("ring_out_valid with no flit due (ring_out_data %h)", out_data));
      return;
    end
    flits_checked++;
    if (out_valid !== 1'b1) begin
      fail($sformatf("ring_out_valid low, expected flit %h", expect_data));
      return;
    end
    if (expect_response) begin
      if (expect_half == 0)
        read_data[expect_ticket][15:0] = out_data;
      else begin
        read_data[expect_ticket][31:16] = out_data;
        read_done[expect_ticket] = 1'b1;
      end
    end else if (out_data !== expect_data)
      fail($sformatf("ring_out_data %h, expected %h", out_data, expect_data));
  endtask

  // what the station must send for the flit it takes at this edge
  task automatic expect_next();
    logic [1:0] kind;
    logic [3:0] hops;

    expect_valid = 1'b0;
    expect_response = 1'b0;
    if (!armed || !station_active()) begin
      parse_position = 0;
      return;
    end
    if (!input_valid) begin
      if (parse_position != 0)
        fail("bench sent a frame with a gap");
      return;
    end

    if (parse_position == 0) begin
      kind = input_flit[15:14];
      hops = input_flit[13:10];
      parse_ticket = driven_tickets.size() != 0 ? driven_tickets.pop_front() : -1;
      if ((kind == KIND_WRITE || kind == KIND_READ) && hops != 4'd0) begin
        parse_class = FORWARD;
        expect_valid = 1'b1;
        expect_data = {kind, hops - 4'd1, input_flit[9:0]};
      end else if (kind == KIND_WRITE) begin
        parse_class = TAKEN;
      end else if (kind == KIND_READ) begin
        parse_class = ANSWER;
        expect_valid = 1'b1;
        expect_data = {KIND_RESPONSE, input_flit[13:0]};
      end else begin
        parse_class = FORWARD;
        expect_valid = 1'b1;
        expect_data = input_flit;
      end
      parse_position = 1;
      return;
    end

    if (parse_class == FORWARD) begin
      expect_valid = 1'b1;
      expect_data = input_flit;
    end else if (parse_class == ANSWER) begin
      expect_valid = 1'b1;
      expect_response = 1'b1;
      expect_ticket = parse_ticket;
      expect_half = parse_position - 1;
    end
    if (parse_position == 2) begin
      parse_position = 0;
      frames_checked++;
    end else
      parse_position = 2;
  endtask

  function automatic bit gap();
    return gap_percent > 0 && $urandom_range(99) < gap_percent;
  endfunction

  task automatic drive();
    if (junk) begin
      in_valid = 1'($urandom_range(1));
      in_data = 16'($urandom());
      return;
    end
    if (!rst_n) begin
      in_valid = 1'b0;
      in_data = 16'($urandom());
      sending_position = 0;
      sending_ticket = -1;
      return;
    end
    if (sending_position != 0) begin
      in_valid = 1'b1;
      in_data = sending_position == 1 ? sending_frame[31:16] : sending_frame[47:32];
      if (sending_position == 2) begin
        frame_end[sending_ticket] = $realtime;
        sending_position = 0;
        sending_ticket = -1;
        frames_sent++;
      end else
        sending_position = 2;
    end else if (station_active() && frame_queue.size() != 0 && !gap()) begin
      sending_frame = frame_queue.pop_front();
      sending_ticket = ticket_queue.pop_front();
      driven_tickets.push_back(sending_ticket);
      in_valid = 1'b1;
      in_data = sending_frame[15:0];
      sending_position = 1;
    end else begin
      in_valid = 1'b0;
      in_data = 16'($urandom());
    end
  endtask

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    forever begin
      @(posedge clk);
      check_output();
      input_valid = in_valid;
      input_flit = in_data;
      expect_next();
      if (rst_n)
        edges_since_release++;
      #100ps;
      drive();
    end
  end

endmodule
