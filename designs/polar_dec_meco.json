{
  "top": "polar_dec",
  "files": [
    "build/meco/rtl/polar_pkg.sv",
    "build/meco/rtl/clock_gate.sv",
    "build/meco/rtl/sync_cell.sv",
    "build/meco/rtl/rst_sync.sv",
    "build/meco/rtl/mem_rf32x46.sv",
    "build/meco/rtl/mem_sp128x64.sv",
    "build/meco/rtl/mem_sp256x32.sv",
    "build/meco/rtl/ingest.sv",
    "build/meco/rtl/tree_ctrl.sv",
    "build/meco/rtl/fg_unit.sv",
    "build/meco/rtl/path_slice.sv",
    "build/meco/rtl/fg_array.sv",
    "build/meco/rtl/llr_xbar.sv",
    "build/meco/rtl/leaf_unit.sv",
    "build/meco/rtl/sort_ce.sv",
    "build/meco/rtl/sort_select.sv",
    "build/meco/rtl/sort_level.sv",
    "build/meco/rtl/sorter.sv",
    "build/meco/rtl/survivor.sv",
    "build/meco/rtl/psum.sv",
    "build/meco/rtl/dec_core.sv",
    "build/meco/rtl/interleaver_table.sv",
    "build/meco/rtl/crc_syndrome.sv",
    "build/meco/rtl/traceback.sv",
    "build/meco/rtl/out_fmt.sv",
    "build/meco/rtl/cfg.sv",
    "build/meco/rtl/ring_node.sv",
    "build/meco/rtl/cdc_fifo.sv",
    "build/meco/rtl/cdc_handshake.sv",
    "build/meco/rtl/polar_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "polar_dec_tb",
    "files": [
      "build/meco/tb/polar_tb_pkg.sv",
      "build/meco/tb/llr_source.sv",
      "build/meco/tb/result_checker.sv",
      "build/meco/tb/ring_master.sv",
      "build/meco/tb/polar_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +fixed_base +compare_cycles",
      "+test=stalls +seed=1 +fixed_base +compare_cycles",
      "+test=stalls +seed=2 +fixed_base +compare_cycles",
      "+test=backpressure +fixed_base +compare_cycles",
      "+test=ring +fixed_base +compare_cycles",
      "+test=errors +fixed_base +compare_cycles +extra=admission",
      "+test=noise +fixed_base +compare_cycles",
      "+test=ties +fixed_base +compare_cycles",
      "+test=core_reset +fixed_base +compare_cycles",
      "+test=ring_reset +fixed_base +compare_cycles",
      "+test=resets +seed=3 +fixed_base +compare_cycles",
      "+test=sweep +fixed_base +compare_cycles"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/polar_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
