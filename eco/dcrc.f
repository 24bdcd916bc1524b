build/dcrc/rtl/polar_pkg.sv
build/dcrc/rtl/clock_gate.sv
build/dcrc/rtl/sync_cell.sv
build/dcrc/rtl/rst_sync.sv
build/dcrc/rtl/mem_rf32x46.sv
build/dcrc/rtl/mem_sp128x64.sv
build/dcrc/rtl/mem_sp256x32.sv
build/dcrc/rtl/ingest.sv
build/dcrc/rtl/tree_ctrl.sv
build/dcrc/rtl/fg_unit.sv
build/dcrc/rtl/path_slice.sv
build/dcrc/rtl/fg_array.sv
build/dcrc/rtl/llr_xbar.sv
build/dcrc/rtl/leaf_unit.sv
build/dcrc/rtl/sort_ce.sv
build/dcrc/rtl/sort_select.sv
build/dcrc/rtl/sort_level.sv
build/dcrc/rtl/sorter.sv
build/dcrc/rtl/survivor.sv
build/dcrc/rtl/psum.sv
build/dcrc/rtl/crc_prune.sv
build/dcrc/rtl/dec_core.sv
build/dcrc/rtl/interleaver_table.sv
build/dcrc/rtl/crc_syndrome.sv
build/dcrc/rtl/traceback.sv
build/dcrc/rtl/out_fmt.sv
build/dcrc/rtl/cfg.sv
build/dcrc/rtl/ring_node.sv
build/dcrc/rtl/cdc_fifo.sv
build/dcrc/rtl/cdc_handshake.sv
build/dcrc/rtl/polar_dec.sv
