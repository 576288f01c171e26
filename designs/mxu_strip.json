{
  "top": "mxu_strip",
  "files": [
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mxu_tile_tb",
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
      "tb/mxu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_strip0",
    "plusargs": [
      "+test=workload",
      "+test=k512",
      "+test=mixed",
      "+test=k32",
      "+test=pairing +then=edges",
      "+test=arith",
      "+test=flow",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_map",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mxu_strip.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
