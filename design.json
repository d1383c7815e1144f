{
  "top": "ais_detector",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/pattern_rom.sv",
    "rtl/sincos_rom.sv",
    "rtl/intake.sv",
    "rtl/sample_ring.sv",
    "rtl/coarse_detector.sv",
    "rtl/candidate_queue.sv",
    "rtl/mac_cell.sv",
    "rtl/fine_correlator.sv",
    "rtl/joint_estimator.sv",
    "rtl/flag_search.sv",
    "rtl/descriptor_out.sv",
    "rtl/register_file.sv",
    "rtl/cfg_bridge.sv",
    "rtl/ais_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ais_detector_tb",
    "files": [
      "tb/ais_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=doppler",
      "+test=strong",
      "+test=pairs",
      "+test=wrong_flag",
      "+test=corners",
      "+test=stalls +seed=7",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=drops",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/detector.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ais_detector.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Scalable Effort Hardware Design: Exploiting Algorithmic Resilience for Energy Efficiency, Section 5.1 (systolic MAC array)"
    ]
  }
}
