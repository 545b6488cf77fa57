{
  "top": "prc_top",
  "files": [
    "build/eco/src/rtl/prc_pkg.sv",
    "build/eco/src/rtl/prc_clock_gate.sv",
    "build/eco/src/rtl/prc_sync.sv",
    "build/eco/src/rtl/prc_reset_sync.sv",
    "build/eco/src/rtl/prc_sram_256x128.sv",
    "build/eco/src/rtl/prc_sram_64x256.sv",
    "build/eco/src/rtl/prc_sine_rom.sv",
    "build/eco/src/rtl/prc_mac_lane.sv",
    "build/eco/src/rtl/prc_weight_bank.sv",
    "build/eco/src/rtl/prc_slice_ctrl.sv",
    "build/eco/src/rtl/prc_slice.sv",
    "build/eco/src/rtl/prc_input.sv",
    "build/eco/src/rtl/prc_rotator.sv",
    "build/eco/src/rtl/prc_tracker.sv",
    "build/eco/src/rtl/prc_weightgen.sv",
    "build/eco/src/rtl/prc_station_control.sv",
    "build/eco/src/rtl/prc_bcast.sv",
    "build/eco/src/rtl/prc_gate_read.sv",
    "build/eco/src/rtl/prc_apb_regs.sv",
    "build/eco/src/rtl/prc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prc_top_tb",
    "files": [
      "build/eco/src/tb/prc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=idle +cases=build/eco/src/tests/cases",
      "+test=uplink_gap +cases=build/eco/src/tests/cases",
      "+test=late_pass +cases=build/eco/src/tests/cases",
      "+test=weight_routing +cases=build/eco/src/tests/cases",
      "+test=after_reset_apb +cases=build/eco/src/tests/cases",
      "+test=saturation +cases=build/eco/src/tests/cases",
      "+test=tracks +cases=build/eco/src/tests/cases",
      "+test=reset_core +cases=build/eco/src/tests/cases",
      "+test=reset_apb +cases=build/eco/src/tests/cases",
      "+test=reset_both_apb_first +cases=build/eco/src/tests/cases",
      "+test=gate +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/prc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "prc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/prc_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
