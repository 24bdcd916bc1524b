// crc_prune_guard in crc_prune, for the RTL runs of eco/dcrc_bench.sh
bind crc_prune crc_prune_guard u_guard (
  .clk          (clk),
  .rst_n        (rst_n),
  .init         (init),
  .a_len        (a_len),
  .push         (push),
  .take         (take),
  .rows_pending (rows_pending),
  .sort_valid   (sort_valid)
);
