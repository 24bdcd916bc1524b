// polar_dec, the PDCCH multibit SCL polar decoder. Codewords pass ingest,
// dec_core and traceback to out_fmt on core_clk, while the ring station serves
// the registers on ring_clk and reaches the core through the FIFO and the
// status handshake. Every valid and ready output is masked with the
// synchronized reset of its domain after its register, so no transfer
// completes at the edge where a reset is asserted.
module polar_dec
  import polar_pkg::*;
#(
  parameter int  LIST_SIZE = 5,
  localparam int L         = LIST_SIZE,
  localparam int TB_W      = 7 * L + 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // descriptor and LLRs
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [95:0] llr_data,

  // payload and status
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [31:0] sts_data,

  // ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  rst_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_reset_n)
  );

  // ingest to dec_core
  logic                  ingest_desc_ready;
  logic                  ingest_llr_ready;
  logic                  cw_valid;
  logic                  cw_ready;
  logic                  cw_slot;
  logic [63:0]           cw_desc;
  logic [31:0]           cw_control;
  logic                  cw_release;
  logic                  admit;
  logic                  llr_rd_en;
  logic [4:0]            llr_rd_addr;
  logic [191:0]          llr_rd_data;

  // cfg to dec_core
  logic                  pat_req;
  logic [3:0]            pat_index;
  logic                  pat_word_valid;
  logic [3:0]            pat_word_addr;
  logic [31:0]           pat_word_data;
  logic                  pat_done;
  logic                  pat_loaded;

  // dec_core to traceback
  logic                  tb_free;
  logic                  tb_wr_en;
  logic [6:0]            tb_wr_addr;
  logic [TB_W-1:0]       tb_wr_data;
  logic                  tb_done;
  logic [7:0]            tb_words;
  logic [L*METRIC_W-1:0] tb_metrics;
  logic [OFFSET_W-1:0]   tb_offset;
  logic [63:0]           tb_desc;
  logic [31:0]           tb_control;
  logic                  tb_error;

  // traceback to out_fmt
  logic                  pay_free;
  logic [3:0]            pay_we;
  logic [31:0]           pay_index;
  logic [3:0]            pay_bit;
  logic                  job_valid;
  logic                  job_ready;
  logic [2:0]            job_words;
  logic [4:0]            job_tail;
  logic [31:0]           job_status;
  logic                  format_out_valid;
  logic                  format_sts_valid;
  logic                  sts_fire;

  // registers and crossings
  logic [31:0]           control;
  logic [15:0]           pattern_valid;
  logic [15:0]           status_count;
  logic                  busy;
  logic                  fifo_push;
  logic [40:0]           fifo_write_data;
  logic                  fifo_full;
  logic                  fifo_valid;
  logic                  fifo_pop;
  logic [40:0]           fifo_read_data;
  logic [15:0]           ring_status_count;
  logic                  ring_busy;
  logic [15:0]           ring_pattern_valid;
  logic                  node_out_valid;

  // decoder pipeline
  ingest u_ingest (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .desc_valid  (desc_valid),
    .desc_ready  (ingest_desc_ready),
    .desc_data   (desc_data),
    .llr_valid   (llr_valid),
    .llr_ready   (ingest_llr_ready),
    .llr_data    (llr_data),
    .control     (control),
    .cw_valid    (cw_valid),
    .cw_ready    (cw_ready),
    .cw_slot     (cw_slot),
    .cw_desc     (cw_desc),
    .cw_control  (cw_control),
    .cw_release  (cw_release),
    .admit       (admit),
    .llr_rd_en   (llr_rd_en),
    .llr_rd_addr (llr_rd_addr),
    .llr_rd_data (llr_rd_data)
  );

  dec_core #(
    .LIST_SIZE (LIST_SIZE)
  ) u_dec_core (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .cw_valid       (cw_valid),
    .cw_ready       (cw_ready),
    .cw_slot        (cw_slot),
    .cw_desc        (cw_desc),
    .cw_control     (cw_control),
    .cw_release     (cw_release),
    .admit          (admit),
    .llr_rd_en      (llr_rd_en),
    .llr_rd_addr    (llr_rd_addr),
    .llr_rd_data    (llr_rd_data),
    .pat_req        (pat_req),
    .pat_index      (pat_index),
    .pat_word_valid (pat_word_valid),
    .pat_word_addr  (pat_word_addr),
    .pat_word_data  (pat_word_data),
    .pat_done       (pat_done),
    .pat_loaded     (pat_loaded),
    .tb_free        (tb_free),
    .tb_wr_en       (tb_wr_en),
    .tb_wr_addr     (tb_wr_addr),
    .tb_wr_data     (tb_wr_data),
    .tb_done        (tb_done),
    .tb_words       (tb_words),
    .tb_metrics     (tb_metrics),
    .tb_offset      (tb_offset),
    .tb_desc        (tb_desc),
    .tb_control     (tb_control),
    .tb_error       (tb_error)
  );

  traceback #(
    .LIST_SIZE (LIST_SIZE)
  ) u_traceback (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .tb_free    (tb_free),
    .tb_wr_en   (tb_wr_en),
    .tb_wr_addr (tb_wr_addr),
    .tb_wr_data (tb_wr_data),
    .tb_done    (tb_done),
    .tb_words   (tb_words),
    .tb_metrics (tb_metrics),
    .tb_offset  (tb_offset),
    .tb_desc    (tb_desc),
    .tb_control (tb_control),
    .tb_error   (tb_error),
    .pay_free   (pay_free),
    .pay_we     (pay_we),
    .pay_index  (pay_index),
    .pay_bit    (pay_bit),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_words  (job_words),
    .job_tail   (job_tail),
    .job_status (job_status)
  );

  out_fmt u_out_fmt (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .pay_free   (pay_free),
    .pay_we     (pay_we),
    .pay_index  (pay_index),
    .pay_bit    (pay_bit),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_words  (job_words),
    .job_tail   (job_tail),
    .job_status (job_status),
    .out_valid  (format_out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .sts_valid  (format_sts_valid),
    .sts_ready  (sts_ready),
    .sts_data   (sts_data),
    .sts_fire   (sts_fire)
  );

  // core side of the registers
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
    .desc_fire      (desc_valid && desc_ready),
    .sts_fire       (sts_fire),
    .status_count   (status_count),
    .busy           (busy)
  );

  // crossings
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

  // ring station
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

  // handshake outputs, masked after their registers
  assign desc_ready     = ingest_desc_ready && core_reset_n;
  assign llr_ready      = ingest_llr_ready && core_reset_n;
  assign out_valid      = format_out_valid && core_reset_n;
  assign sts_valid      = format_sts_valid && core_reset_n;
  assign ring_out_valid = node_out_valid && ring_reset_n;

  // The flow stitches the scan chains, so they are open here.
  assign scan_out = 16'd0;

endmodule
