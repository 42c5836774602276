{
  "top": "scd",
  "files": [
    "rtl/scd_pkg.sv",
    "rtl/scd.sv",
    "rtl/scd_apb.sv",
    "rtl/scd_cfg_sync.sv",
    "rtl/scd_clock_gate.sv",
    "rtl/scd_collect.sv",
    "rtl/scd_colsyn.sv",
    "rtl/scd_counters.sv",
    "rtl/scd_data_ram.sv",
    "rtl/scd_dataport.sv",
    "rtl/scd_dispatch.sv",
    "rtl/scd_egress.sv",
    "rtl/scd_fifo.sv",
    "rtl/scd_flipq.sv",
    "rtl/scd_gf_cubic_roots.sv",
    "rtl/scd_gf_position.sv",
    "rtl/scd_gf_power254.sv",
    "rtl/scd_gf_quadratic_root.sv",
    "rtl/scd_ingress.sv",
    "rtl/scd_reset_sync.sv",
    "rtl/scd_sched.sv",
    "rtl/scd_slice.sv",
    "rtl/scd_slice_cubic_lane.sv",
    "rtl/scd_slice_pipe.sv",
    "rtl/scd_slice_quadratic_lane.sv",
    "rtl/scd_syn_ram.sv",
    "rtl/scd_synbank.sv",
    "rtl/scd_sync.sv",
    "rtl/scd_syndrome_step.sv",
    "rtl/scd_window.sv",
    "rtl/scd_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scd_tb",
    "files": [
      "tb/scd_model_pkg.sv",
      "tb/scd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=weak +seed=2",
      "+test=mixed +seed=3",
      "+test=modes +seed=4",
      "+test=high_ber +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=gaps +seed=6",
      "+test=gaps +seed=7 +restart=1",
      "+test=framing +seed=8",
      "+test=core_reset +seed=9",
      "+test=apb_reset +seed=10",
      "+test=resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=registers +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/scd_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "constraints/scd_func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}