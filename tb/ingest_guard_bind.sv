// ingest_guard in every ingest, for the RTL runs of run_bench.sh
bind ingest ingest_guard u_guard (
  .clk       (clk),
  .rst_n     (rst_n),
  .desc_full (desc_full),
  .admit     (admit),
  .slot_used (slot_used),
  .slot_full (slot_full),
  .fill_slot (fill_slot)
);
