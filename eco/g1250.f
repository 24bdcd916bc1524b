build/g1250/rtl/polar_pkg.sv
build/g1250/rtl/clock_gate.sv
build/g1250/rtl/sync_cell.sv
build/g1250/rtl/rst_sync.sv
build/g1250/rtl/mem_rf32x46.sv
build/g1250/rtl/mem_sp128x64.sv
build/g1250/rtl/mem_sp256x32.sv
build/g1250/rtl/ingest.sv
build/g1250/rtl/tree_ctrl.sv
build/g1250/rtl/fg_unit.sv
build/g1250/rtl/path_slice.sv
build/g1250/rtl/fg_array.sv
build/g1250/rtl/llr_xbar.sv
build/g1250/rtl/leaf_unit.sv
build/g1250/rtl/sort_ce.sv
build/g1250/rtl/sort_select.sv
build/g1250/rtl/sort_level.sv
build/g1250/rtl/sorter.sv
build/g1250/rtl/survivor.sv
build/g1250/rtl/psum.sv
build/g1250/rtl/dec_core.sv
build/g1250/rtl/interleaver_table.sv
build/g1250/rtl/crc_syndrome.sv
build/g1250/rtl/traceback.sv
build/g1250/rtl/out_fmt.sv
build/g1250/rtl/cfg.sv
build/g1250/rtl/ring_node.sv
build/g1250/rtl/cdc_fifo.sv
build/g1250/rtl/cdc_handshake.sv
build/g1250/rtl/polar_dec.sv
