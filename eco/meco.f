build/meco/rtl/polar_pkg.sv
build/meco/rtl/clock_gate.sv
build/meco/rtl/sync_cell.sv
build/meco/rtl/rst_sync.sv
build/meco/rtl/mem_rf32x46.sv
build/meco/rtl/mem_sp128x64.sv
build/meco/rtl/mem_sp256x32.sv
build/meco/rtl/ingest.sv
build/meco/rtl/tree_ctrl.sv
build/meco/rtl/fg_unit.sv
build/meco/rtl/path_slice.sv
build/meco/rtl/fg_array.sv
build/meco/rtl/llr_xbar.sv
build/meco/rtl/leaf_unit.sv
build/meco/rtl/sort_ce.sv
build/meco/rtl/sort_select.sv
build/meco/rtl/sort_level.sv
build/meco/rtl/sorter.sv
build/meco/rtl/survivor.sv
build/meco/rtl/psum.sv
build/meco/rtl/dec_core.sv
build/meco/rtl/interleaver_table.sv
build/meco/rtl/crc_syndrome.sv
build/meco/rtl/traceback.sv
build/meco/rtl/out_fmt.sv
build/meco/rtl/cfg.sv
build/meco/rtl/ring_node.sv
build/meco/rtl/cdc_fifo.sv
build/meco/rtl/cdc_handshake.sv
build/meco/rtl/polar_dec.sv
