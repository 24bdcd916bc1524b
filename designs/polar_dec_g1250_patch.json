{
  "top": "polar_dec",
  "files": [
    "build/g1250/rtl/polar_pkg.sv",
    "build/g1250/rtl/clock_gate.sv",
    "build/g1250/rtl/sync_cell.sv",
    "build/g1250/rtl/rst_sync.sv",
    "build/g1250/rtl/mem_rf32x46.sv",
    "build/g1250/rtl/mem_sp128x64.sv",
    "build/g1250/rtl/mem_sp256x32.sv",
    "build/g1250/rtl/ingest.sv",
    "build/g1250/rtl/tree_ctrl.sv",
    "build/g1250/rtl/fg_unit.sv",
    "build/g1250/rtl/path_slice.sv",
    "build/g1250/rtl/fg_array.sv",
    "build/g1250/rtl/llr_xbar.sv",
    "build/g1250/rtl/leaf_unit.sv",
    "build/g1250/rtl/sort_ce.sv",
    "build/g1250/rtl/sort_select.sv",
    "build/g1250/rtl/sort_level.sv",
    "build/g1250/rtl/sorter.sv",
    "build/g1250/rtl/survivor.sv",
    "build/g1250/rtl/psum.sv",
    "build/g1250/rtl/dec_core.sv",
    "build/g1250/rtl/interleaver_table.sv",
    "build/g1250/rtl/crc_syndrome.sv",
    "build/g1250/rtl/traceback.sv",
    "build/g1250/rtl/out_fmt.sv",
    "build/g1250/rtl/cfg.sv",
    "build/g1250/rtl/ring_node.sv",
    "build/g1250/rtl/cdc_fifo.sv",
    "build/g1250/rtl/cdc_handshake.sv",
    "build/g1250/rtl/polar_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "tb/polar_tb_pkg.sv",
      "tb/llr_source.sv",
      "tb/result_checker.sv",
      "tb/ring_master.sv",
      "tb/polar_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=backpressure",
      "+test=ring",
      "+test=errors",
      "+test=noise",
      "+test=ties",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets +seed=3",
      "+test=sweep"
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
