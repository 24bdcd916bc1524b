// Read crossbar of the path memories, with the stage-pointer table of the lazy copy.
// Path l reads stage s from the memory of path pointer[l][s]. A survivor takes
// its parent's row of pointers, and an operation that writes a stage points
// every path at its own memory for that stage. The select of each path is
// worked out in the read cycle and registered, so the crossbar stage waits
// only for the memory data. At L = 5 to 7 the path codes L to 7 are unused,
// and such a code selects nothing and reads zero.
module llr_xbar
  import polar_pkg::*;
#(
  parameter int  LIST_SIZE = 8,
  localparam int L         = LIST_SIZE,
  localparam int PW        = $clog2(LIST_SIZE),
  localparam int WORD_W    = 16 * LLR_W,
  localparam int STAGES    = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  // operation, read stage
  input  logic                op_valid,
  input  logic [2:0]          op_read_stage,
  input  logic                op_write,
  input  logic                op_write_first,
  input  logic [2:0]          op_write_stage,

  // survivor copy
  input  logic                copy,
  input  logic [PW*L-1:0]     parent,

  // crossbar stage
  input  logic [L*WORD_W-1:0] memory_data,
  output logic [L*WORD_W-1:0] path_data
);

  // Parent rows
  logic [L-1:0][L-1:0] parent_select;

  always_comb begin
    for (int i = 0; i < L; i++) begin
      for (int j = 0; j < L; j++) begin
        parent_select[i][j] = parent[PW*i +: PW] == PW'(j);
      end
    end
  end

  // Pointer table
  logic [L-1:0][STAGES-1:0][PW-1:0] pointer;
  logic [L-1:0][STAGES-1:0][PW-1:0] pointer_next;

  always_comb begin
    pointer_next = pointer;
    if (copy) begin
      for (int i = 0; i < L; i++) begin
        pointer_next[i] = '0;
        for (int j = 0; j < L; j++) begin
          pointer_next[i] |= parent_select[i][j] ? pointer[j] : '0;
        end
      end
    end
    if (op_valid && op_write && op_write_first) begin
      for (int i = 0; i < L; i++) begin
        pointer_next[i][op_write_stage] = PW'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < L; i++) begin
        for (int s = 0; s < STAGES; s++) begin
          pointer[i][s] <= PW'(i);
        end
      end
    end else begin
      pointer <= pointer_next;
    end
  end

  // Select register
  logic [L-1:0][L-1:0] select;

  logic [L-1:0][PW-1:0] read_pointer;

  always_comb begin
    read_pointer = '0;
    for (int i = 0; i < L; i++) begin
      for (int s = 0; s < STAGES; s++) begin
        if (op_read_stage == 3'(s)) begin
          read_pointer[i] = pointer_next[i][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      for (int i = 0; i < L; i++) begin
        for (int j = 0; j < L; j++) begin
          select[i][j] <= read_pointer[i] == PW'(j);
        end
      end
    end
  end

  for (genvar i = 0; i < L; i++) begin : g_pointer_check
    assert property (@(posedge clk) disable iff (!rst_n) op_valid |-> 32'(read_pointer[i]) < L);
  end

  // Crossbar
  always_comb begin
    path_data = '0;
    for (int i = 0; i < L; i++) begin
      for (int j = 0; j < L; j++) begin
        path_data[i*WORD_W +: WORD_W] |= select[i][j] ? memory_data[j*WORD_W +: WORD_W] : '0;
      end
    end
  end

endmodule
