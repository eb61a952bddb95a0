{
  "top": "emt_tile",
  "files": [
    "rtl/emt_pkg.sv",
    "rtl/emt_icg.sv",
    "rtl/emt_tile_hash.sv",
    "rtl/emt_tile_ecc.sv",
    "rtl/emt_tile_merge.sv",
    "rtl/emt_tile_response.sv",
    "rtl/emt_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "emt_tb",
    "files": [
      "rtl/emt_sram.sv",
      "rtl/emt_engine.sv",
      "rtl/emt_bist.sv",
      "rtl/emt_axi.sv",
      "rtl/emt_top.sv",
      "tb/emt_tb_pkg.sv",
      "tb/emt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": ["+test=workload", "+test=insert8", "+test=bist", "+test=table", "+test=collide", "+test=ecc", "+test=core_reset", "+test=axi_reset", "+test=axi", "+test=ecc_sweep", "+test=first_free", "+test=chain_wait"]
  },
  "spec": "doc/specification.rst",
  "model": "model/emt_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["flow/constraints/emt_tile.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
