{
  "top": "polar_dec",
  "files": [
    "rtl/polar_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/rst_sync.sv",
    "rtl/mem_rf32x46.sv",
    "rtl/mem_sp128x64.sv",
    "rtl/mem_sp256x32.sv",
    "rtl/ingest.sv",
    "rtl/tree_ctrl.sv",
    "rtl/fg_unit.sv",
    "rtl/path_slice.sv",
    "rtl/fg_array.sv",
    "rtl/llr_xbar.sv",
    "rtl/leaf_unit.sv",
    "rtl/sort_ce.sv",
    "rtl/sort_select.sv",
    "rtl/sort_level.sv",
    "rtl/sorter.sv",
    "rtl/survivor.sv",
    "rtl/psum.sv",
    "rtl/dec_core.sv",
    "rtl/interleaver_table.sv",
    "rtl/crc_syndrome.sv",
    "rtl/traceback.sv",
    "rtl/out_fmt.sv",
    "rtl/cfg.sv",
    "rtl/ring_node.sv",
    "rtl/cdc_fifo.sv",
    "rtl/cdc_handshake.sv",
    "rtl/polar_dec.sv"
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
