{
  "top": "adm_quad",
  "files": [
    "build/eco/src/rtl/adm_pkg.sv",
    "build/eco/src/rtl/adm_clock_gate.sv",
    "build/eco/src/rtl/adm_clock_mux.sv",
    "build/eco/src/rtl/adm_sync.sv",
    "build/eco/src/rtl/adm_reset_sync.sv",
    "build/eco/src/rtl/adm_counter_ram.sv",
    "build/eco/src/rtl/adm_profile_ram.sv",
    "build/eco/src/rtl/adm_rel_fifo.sv",
    "build/eco/src/rtl/adm_lane.sv",
    "build/eco/src/rtl/adm_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "calpe_tb",
    "files": [
      "build/eco/src/rtl/adm_spine.sv",
      "build/eco/src/rtl/adm_charge.sv",
      "build/eco/src/rtl/adm_pool.sv",
      "build/eco/src/rtl/adm_ahb.sv",
      "build/eco/src/rtl/adm_cfg.sv",
      "build/eco/src/rtl/adm_test_clock.sv",
      "build/eco/src/rtl/calpe_adm.sv",
      "build/eco/src/tb/calpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=queue",
      "+test=release",
      "+test=release_rate",
      "+test=starve",
      "+test=minimum",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/microarchitecture.rst",
  "model": "model/calpe_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adm_quad.mk",
    "sdc": [
      "constraints/adm_quad_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
