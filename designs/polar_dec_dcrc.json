{
  "top": "polar_dec",
  "files": [
    "build/dcrc/rtl/polar_pkg.sv",
    "build/dcrc/rtl/clock_gate.sv",
    "build/dcrc/rtl/sync_cell.sv",
    "build/dcrc/rtl/rst_sync.sv",
    "build/dcrc/rtl/mem_rf32x46.sv",
    "build/dcrc/rtl/mem_sp128x64.sv",
    "build/dcrc/rtl/mem_sp256x32.sv",
    "build/dcrc/rtl/ingest.sv",
    "build/dcrc/rtl/tree_ctrl.sv",
    "build/dcrc/rtl/fg_unit.sv",
    "build/dcrc/rtl/path_slice.sv",
    "build/dcrc/rtl/fg_array.sv",
    "build/dcrc/rtl/llr_xbar.sv",
    "build/dcrc/rtl/leaf_unit.sv",
    "build/dcrc/rtl/sort_ce.sv",
    "build/dcrc/rtl/sort_select.sv",
    "build/dcrc/rtl/sort_level.sv",
    "build/dcrc/rtl/sorter.sv",
    "build/dcrc/rtl/survivor.sv",
    "build/dcrc/rtl/psum.sv",
    "build/dcrc/rtl/crc_prune.sv",
    "build/dcrc/rtl/dec_core.sv",
    "build/dcrc/rtl/interleaver_table.sv",
    "build/dcrc/rtl/crc_syndrome.sv",
    "build/dcrc/rtl/traceback.sv",
    "build/dcrc/rtl/out_fmt.sv",
    "build/dcrc/rtl/cfg.sv",
    "build/dcrc/rtl/ring_node.sv",
    "build/dcrc/rtl/cdc_fifo.sv",
    "build/dcrc/rtl/cdc_handshake.sv",
    "build/dcrc/rtl/polar_dec.sv"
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
      "+test=workload +revision=1 +pruning=clear,set +compare_cycles",
      "+test=stalls +seed=1 +revision=1 +pruning=clear,set +compare_cycles",
      "+test=stalls +seed=2 +revision=1 +pruning=clear,set +compare_cycles",
      "+test=backpressure +revision=1 +pruning=clear,set +compare_cycles",
      "+test=ring +revision=1 +pruning=clear,set +compare_cycles +extra=race",
      "+test=errors +revision=1 +pruning=clear,set +compare_cycles +extra=switch",
      "+test=noise +revision=1 +pruning=clear,set +compare_cycles +extra=blind",
      "+test=ties +revision=1 +pruning=clear,set +compare_cycles +extra=release",
      "+test=core_reset +revision=1 +pruning=clear,set +compare_cycles",
      "+test=ring_reset +revision=1 +pruning=clear,set +compare_cycles",
      "+test=resets +seed=3 +revision=1 +pruning=clear,set +compare_cycles",
      "+test=sweep +revision=1 +pruning=clear,set +compare_cycles"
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
