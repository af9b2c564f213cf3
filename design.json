{
  "top": "needlefish_bf",
  "files": [
    "rtl/needlefish_bf.sv",
    "rtl/nf_apb_regs.sv",
    "rtl/nf_clock_gate.sv",
    "rtl/nf_compute.sv",
    "rtl/nf_delay.sv",
    "rtl/nf_gather.sv",
    "rtl/nf_grid_mem.sv",
    "rtl/nf_image_mem.sv",
    "rtl/nf_lane.sv",
    "rtl/nf_phasor_rom.sv",
    "rtl/nf_reset.sv",
    "rtl/nf_sample_mem.sv",
    "rtl/nf_sequencer.sv",
    "rtl/nf_sram_128x64.sv",
    "rtl/nf_sram_256x256.sv",
    "rtl/nf_sram_256x32.sv",
    "rtl/nf_sync.sv",
    "rtl/nf_unpacker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "top": "needlefish_bf_tb",
    "files": [
      "tb/needlefish_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=conflict",
      "+test=fullscale",
      "+test=rst_mid",
      "+test=preset",
      "+test=apb_reset",
      "+test=malformed",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/nf_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/needlefish_bf.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware Acceleration for Beamforming Algorithms based on Optimized Hardware-/Software Partitioning, System on Chip Architecture, equations 11 and 12",
      "Versal ACAP ultrafast ultrasound imaging, Section III.B"
    ]
  }
}
