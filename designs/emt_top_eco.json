{
  "top": "emt_top",
  "files": [
    "build/eco/src/rtl/emt_pkg.sv",
    "build/eco/src/rtl/emt_icg.sv",
    "build/eco/src/rtl/emt_sram.sv",
    "build/eco/src/rtl/emt_tile_hash.sv",
    "build/eco/src/rtl/emt_tile_ecc.sv",
    "build/eco/src/rtl/emt_tile_merge.sv",
    "build/eco/src/rtl/emt_tile_response.sv",
    "build/eco/src/rtl/emt_tile.sv",
    "build/eco/src/rtl/emt_bist.sv",
    "build/eco/src/rtl/emt_engine.sv",
    "build/eco/src/rtl/emt_axi.sv",
    "build/eco/src/rtl/emt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "emt_tb",
    "files": [
      "build/eco/src/tb/emt_tb_pkg.sv",
      "build/eco/src/tb/emt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=insert8",
      "+test=bist",
      "+test=table",
      "+test=collide",
      "+test=ecc",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi",
      "+test=ecc_sweep",
      "+test=first_free",
      "+test=chain_wait"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/emt_model.py",
  "macros": [
    "fakeram7_256x256",
    "emt_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/constraints/emt_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_insert8_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
