{
  "top": "dibr",
  "files": [
    "rtl/dibr_sync.sv",
    "rtl/dibr_reset_sync.sv",
    "rtl/dibr_clock_gate.sv",
    "rtl/dibr_sram_512x32.sv",
    "rtl/dibr_sram_256x32.sv",
    "rtl/dibr_input_align.sv",
    "rtl/dibr_input.sv",
    "rtl/dibr_fabric_stream.sv",
    "rtl/dibr_fabric.sv",
    "rtl/dibr_project_bilinear.sv",
    "rtl/dibr_project_fifo.sv",
    "rtl/dibr_project_lane.sv",
    "rtl/dibr_project_position.sv",
    "rtl/dibr_project.sv",
    "rtl/dibr_disparity_fifo.sv",
    "rtl/dibr_disparity_lane.sv",
    "rtl/dibr_disparity_skid.sv",
    "rtl/dibr_disparity.sv",
    "rtl/dibr_splat_bank.sv",
    "rtl/dibr_splat.sv",
    "rtl/dibr_holefill_divide.sv",
    "rtl/dibr_holefill_fifo.sv",
    "rtl/dibr_holefill_params.sv",
    "rtl/dibr_holefill_readout.sv",
    "rtl/dibr_holefill_sum.sv",
    "rtl/dibr_holefill_taps.sv",
    "rtl/dibr_holefill_window.sv",
    "rtl/dibr_holefill.sv",
    "rtl/dibr_output.sv",
    "rtl/dibr_ring_core.sv",
    "rtl/dibr_ring_register.sv",
    "rtl/dibr_ring_staging.sv",
    "rtl/dibr_ring_station.sv",
    "rtl/dibr_ring.sv",
    "rtl/dibr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dibr_tb",
    "files": [
      "model/dibr_model_pkg.sv",
      "tb/dibr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2 +rounds=2",
      "+test=banks +seed=4",
      "+test=core_reset +seed=5",
      "+test=ring_reset +seed=6",
      "+test=commit +seed=7",
      "+test=edges +seed=8",
      "+test=registers +seed=9",
      "+test=power_up +seed=10",
      "+test=east_hold +seed=11",
      "+test=reset_async +seed=12",
      "+test=receding +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dibr_model_pkg.sv",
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
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
