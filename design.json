{
  "top": "pdaf_top",
  "files": [
    "rtl/pdaf_pkg.sv",
    "rtl/pdaf_sync.sv",
    "rtl/pdaf_reset_sync.sv",
    "rtl/pdaf_clock_gate.sv",
    "rtl/pdaf_lb_ram.sv",
    "rtl/pdaf_tb_ram.sv",
    "rtl/pdaf_link_rx.sv",
    "rtl/pdaf_packet.sv",
    "rtl/pdaf_config.sv",
    "rtl/pdaf_line_buffer.sv",
    "rtl/pdaf_table.sv",
    "rtl/pdaf_vignette.sv",
    "rtl/pdaf_convolver.sv",
    "rtl/pdaf_sad_lane.sv",
    "rtl/pdaf_correlator.sv",
    "rtl/pdaf_min_search.sv",
    "rtl/pdaf_loop.sv",
    "rtl/pdaf_result.sv",
    "rtl/pdaf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.12,
      "target_ns": 12.12
    },
    {
      "port": "clk_link",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdaf_tb",
    "files": [
      "tb/pdaf_model_pkg.sv",
      "tb/pdaf_stimulus_pkg.sv",
      "tb/pdaf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "plusargs": [
      "+test=model +seed=1",
      "+test=workload +seed=11",
      "+test=resets +seed=12",
      "+test=backpressure +seed=13",
      "+test=frames +seed=14",
      "+test=tables +seed=15",
      "+test=extremes +seed=16",
      "+test=packets +seed=17",
      "+test=memory +seed=18",
      "+test=random +seed=19"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pdaf_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
