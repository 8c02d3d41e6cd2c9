{
  "top": "hawkweed_csu",
  "files": [
    "rtl/csu_sync.sv",
    "rtl/csu_reset_sync.sv",
    "rtl/csu_clock_mux.sv",
    "rtl/csu_clock_gate.sv",
    "rtl/csu_sram_512x32.sv",
    "rtl/csu_sram_256x32.sv",
    "rtl/csu_mult.sv",
    "rtl/csu_frontend.sv",
    "rtl/csu_sample_writer.sv",
    "rtl/csu_sample_buffer.sv",
    "rtl/csu_center.sv",
    "rtl/csu_lane_rom.sv",
    "rtl/csu_lane.sv",
    "rtl/csu_history.sv",
    "rtl/csu_peak_divider.sv",
    "rtl/csu_peak_cordic.sv",
    "rtl/csu_peak.sv",
    "rtl/csu_tracker.sv",
    "rtl/csu_sequencer.sv",
    "rtl/csu_regs.sv",
    "rtl/csu_host_bridge.sv",
    "rtl/hawkweed_csu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_smp",
      "period_ns": 50,
      "target_ns": 50
    },
    {
      "port": "clk_host",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hawkweed_csu_tb",
    "files": [
      "tb/hawkweed_csu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=collisions",
      "+test=reset_smp",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=drift",
      "+test=history"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csu_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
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
