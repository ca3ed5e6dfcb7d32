{
  "top": "dibr",
  "files": [
    "rtl/dibr_sync.sv",
    "rtl/dibr_reset_sync.sv",
    "rtl/dibr_clock_gate.sv",
    "rtl/dibr_sram_512x32.sv",
    "rtl/dibr_sram_256x32.sv",
    "rtl/dibr_input.sv",
    "rtl/dibr_fabric.sv",
    "rtl/dibr_project.sv",
    "rtl/dibr_disparity.sv",
    "rtl/dibr_splat.sv",
    "rtl/dibr_holefill.sv",
    "rtl/dibr_output.sv",
    "rtl/dibr_ring.sv",
    "rtl/dibr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 9.615, "target_ns": 9.615},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dibr_tb",
    "files": ["model/dibr_model_pkg.sv", "tb/dibr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dibr_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_pixels_per_clock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
