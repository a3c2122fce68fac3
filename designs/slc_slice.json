{
  "top": "slc_slice",
  "files": [
    "rtl/common/slc_clock_gate.sv",
    "rtl/common/slc_mbist.sv",
    "rtl/common/slc_reset_sync.sv",
    "rtl/common/slc_rf_128x64.sv",
    "rtl/common/slc_sram_256x128.sv",
    "rtl/common/slc_sram_256x32.sv",
    "rtl/common/slc_sram_64x256.sv",
    "rtl/common/slc_sync.sv",
    "rtl/slice/slc_slice.sv",
    "rtl/slice/slc_slice_bist.sv",
    "rtl/slice/slc_slice_occupancy.sv",
    "rtl/slice/slc_slice_pipeline.sv",
    "rtl/slice/slc_slice_port.sv",
    "rtl/slice/slc_slice_replace.sv",
    "rtl/slice/slc_slice_shadow.sv",
    "rtl/slice/slc_slice_sweep.sv",
    "rtl/slice/slc_slice_tags.sv",
    "rtl/slice/slc_slice_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "slc_quad_tb",
    "files": [
      "rtl/top/slc_quad.sv",
      "rtl/top/slc_quad_arbiter.sv",
      "rtl/top/slc_quad_async_reset_sync.sv",
      "rtl/top/slc_quad_bandwidth.sv",
      "rtl/top/slc_quad_bist.sv",
      "rtl/top/slc_quad_config.sv",
      "rtl/top/slc_quad_event_counter.sv",
      "rtl/top/slc_quad_late_select.sv",
      "rtl/top/slc_quad_memory_port.sv",
      "rtl/top/slc_quad_registers.sv",
      "rtl/top/slc_quad_stack_distance.sv",
      "rtl/top/slc_quad_tap.sv",
      "tb/slc_quad_tb_pkg.sv",
      "tb/slc_quad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=cases +case=collisions",
      "+test=cases +case=tracker",
      "+test=cases +case=masks",
      "+test=cases +case=random",
      "+test=resets",
      "+test=registers",
      "+test=throttle",
      "+test=epoch",
      "+test=bist",
      "+test=traffic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/slc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Private cache partitioning based on distributed cooperative cache in chip-multiprocessors",
      "Methods for optimizing shared cache access time in a multicore microprocessor"
    ]
  }
}
