{
  "top": "mxu_tile",
  "files": [
    "rtl/mxu_tile.v",
    "rtl/mxu_cmd_queue.v",
    "rtl/mxu_act_load.v",
    "rtl/mxu_wgt_dist.v",
    "rtl/mxu_sequencer.v",
    "rtl/mxu_row_skew.v",
    "rtl/mxu_drain_collect.v",
    "rtl/mxu_result_out.v",
    "rtl/mxu_ring_node.v",
    "rtl/mxu_sram_256x64.v",
    "rtl/mxu_sram_32x46.v",
    "rtl/mxu_sram_64x256.v",
    "rtl/mxu_clock_mux.v",
    "rtl/mxu_sync.v",
    "rtl/mxu_reset_sync.v",
    "rtl/mxu_strip.v",
    "rtl/mxu_wgt_bank.v",
    "rtl/mxu_pe.v",
    "rtl/mxu_pe_mac.v",
    "rtl/mxu_fp_convert.v",
    "rtl/mxu_fp_accumulate.v",
    "rtl/mxu_sram_128x64.v",
    "rtl/mxu_sram_64x21.v",
    "rtl/mxu_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "mxu_tile_tb",
    "files": [
      "tb/mxu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=k512",
      "+test=mixed",
      "+test=k32 +then=test_mode,load_order,busy,ring_replay",
      "+test=pairing +then=edges",
      "+test=arith +then=nonfinite_nan,nonfinite_infinity,nonfinite_both,large_words,large_nonfinite",
      "+test=flow",
      "+test=core_reset +then=nonfinite_reset,large_core_reset,large_ring_reset",
      "+test=short_reset",
      "+test=ring_reset",
      "+test=ring_map +then=nonfinite_clear,large_hold,large_clear,large_write_bits",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "mxu_strip",
    "fakeram_256x64",
    "fakeram_32x46",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mxu_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
