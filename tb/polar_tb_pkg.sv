// Types shared by the polar_dec testbench modules
package polar_tb_pkg;

  localparam int MAX_PAYLOAD_WORDS = 5;

  // one codeword as the result checker expects it, with CONTROL bit 0 clear
  // and, for the final revision, set
  typedef struct packed {
    int                                 id;
    int                                 index;
    logic [95:0]                        set_name;
    logic                               n512;
    logic [2:0]                         words;
    logic [MAX_PAYLOAD_WORDS-1:0]       last;
    logic [MAX_PAYLOAD_WORDS-1:0][31:0] payload;
    logic [31:0]                        status;
    logic [2:0]                         words_on;
    logic [MAX_PAYLOAD_WORDS-1:0]       last_on;
    logic [MAX_PAYLOAD_WORDS-1:0][31:0] payload_on;
    logic [31:0]                        status_on;
  } expect_t;

  // Which expectations a codeword may match, by the CONTROL bit 0 it was
  // accepted with: bit 0 for the enable clear, bit 1 for it set.
  localparam logic [1:0] ENABLE_CLEAR = 2'b01;
  localparam logic [1:0] ENABLE_SET = 2'b10;
  localparam logic [1:0] ENABLE_EITHER = 2'b11;

endpackage
