{
  "top": "calpe_adm",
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
    "rtl/adm_quad.sv",
    "rtl/adm_spine.sv",
    "rtl/adm_charge.sv",
    "rtl/adm_pool.sv",
    "rtl/adm_ahb.sv",
    "rtl/adm_cfg.sv",
    "rtl/adm_test_clock.sv",
    "rtl/calpe_adm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "calpe_tb",
    "files": [
      "tb/calpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=ahb",
      "+test=shift"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/calpe_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram_32x46",
    "adm_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/calpe_adm.mk",
    "sdc": [
      "constraints/calpe_adm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_descriptors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
