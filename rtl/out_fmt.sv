// Output formatter. It holds the payload register that pass 2 of the
// traceback fills, sends ceil(A/32) payload words and then the status word of
// each codeword, and starts the next codeword only after that status was
// taken. out_ready reaches only the port registers and their skid register, so
// everything behind them works from registered state at one word a cycle.
module out_fmt
  import polar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // payload register writes
  output logic        pay_free,
  input  logic [3:0]  pay_we,
  input  logic [31:0] pay_index,
  input  logic [3:0]  pay_bit,

  // one job per codeword
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [2:0]  job_words,
  input  logic [4:0]  job_tail,
  input  logic [31:0] job_status,

  // payload port
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,

  // status port
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [31:0] sts_data,
  output logic        sts_fire
);

  localparam int PADDED_BITS = 256;

  typedef enum logic [1:0] {
    IDLE,
    WORDS,
    DRAIN,
    STATUS
  } state_t;

  state_t state;

  logic [A_MAX-1:0]       payload;
  logic [PADDED_BITS-1:0] payload_padded;
  logic [2:0]             word_index;
  logic [2:0]             word_total;
  logic [4:0]             tail_bits;
  logic                   word_last;
  logic [31:0]            word_mask;
  logic [31:0]            word_data;
  logic                   push;
  logic                   status_load;
  logic                   skid_valid;
  logic [31:0]            skid_data;
  logic                   skid_last;

  // payload register
  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (pay_we[bit_index]) begin
        payload[pay_index[8 * bit_index +: 8]] <= pay_bit[bit_index];
      end
    end
  end

  assign pay_free = state != WORDS;
  assign job_ready = state == IDLE;

  // word sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= job_words == 3'd0 ? STATUS : WORDS;
          end
        end
        WORDS: begin
          if (push && word_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!out_valid && !skid_valid) begin
            state <= STATUS;
          end
        end
        STATUS: begin
          if (!sts_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && job_valid) begin
      word_index <= 3'd0;
      word_total <= job_words;
      tail_bits <= job_tail;
    end else if (push) begin
      word_index <= word_index + 3'd1;
    end
  end

  // last word keeps bits 0 to A mod 32 - 1, or all when A is a multiple of 32
  assign word_last = word_index == word_total - 3'd1;
  assign word_mask = (word_last && tail_bits != 5'd0) ? (32'd1 << tail_bits) - 32'd1 : 32'hFFFF_FFFF;
  assign payload_padded = PADDED_BITS'(payload);
  assign word_data = payload_padded[32 * word_index +: 32] & word_mask;
  assign push = state == WORDS && !skid_valid;

  // payload port and skid register
  // out_last loads only with a word, because word_last is unknown until the
  // first job. It is therefore 0 whenever out_valid is 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!out_valid || out_ready) begin
        out_valid <= skid_valid || push;
        out_last <= skid_valid ? skid_last : push && word_last;
      end
      if (push && out_valid && !out_ready) begin
        skid_valid <= 1'b1;
      end else if (out_ready) begin
        skid_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      out_data <= skid_valid ? skid_data : word_data;
    end
    if (push && out_valid && !out_ready) begin
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

  // status port
  assign status_load = (state == IDLE && job_valid && job_words == 3'd0) || (state == DRAIN && !out_valid && !skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      sts_fire <= 1'b0;
    end else begin
      if (status_load) begin
        sts_valid <= 1'b1;
      end else if (sts_ready) begin
        sts_valid <= 1'b0;
      end
      sts_fire <= sts_valid && sts_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && job_valid) begin
      sts_data <= job_status;
    end
  end

endmodule
