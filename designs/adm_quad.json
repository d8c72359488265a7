{
  "top": "adm_quad",
  "files": [
    "rtl/adm_pkg.sv",
    "rtl/adm_clock_gate.sv",
    "rtl/adm_gated_reg.sv",
    "rtl/adm_clock_mux.sv",
    "rtl/adm_sync.sv",
    "rtl/adm_reset_sync.sv",
    "rtl/adm_counter_ram.sv",
    "rtl/adm_profile_ram.sv",
    "rtl/adm_rel_fifo.sv",
    "rtl/adm_lane.sv",
    "rtl/adm_quad.sv"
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
      "rtl/adm_spine.sv",
      "rtl/adm_charge.sv",
      "rtl/adm_pool.sv",
      "rtl/adm_ahb.sv",
      "rtl/adm_cfg.sv",
      "rtl/adm_test_clock.sv",
      "rtl/calpe_adm.sv",
      "tb/calpe_tb.sv"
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
      "+test=reset_cut",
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
