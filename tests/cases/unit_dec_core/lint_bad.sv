// Bad input of the unit lint: a path code cut to its width and a field read past the word
module lint_bad #(
  parameter int  LIST_SIZE = 5,
  localparam int PW        = $clog2(LIST_SIZE),
  localparam int TB_W      = 7 * LIST_SIZE + 4
) (
  input  logic [TB_W-1:0] word,
  output logic [PW-1:0]   code,
  output logic [3:0]      field
);

  assign code  = LIST_SIZE + 3;
  assign field = word[TB_W+3:TB_W];

endmodule
