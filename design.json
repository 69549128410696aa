{
  "top": "bti",
  "files": [
    "rtl/bti_sync.sv",
    "rtl/bti_reset_sync.sv",
    "rtl/bti_clock_gate.sv",
    "rtl/bti_sram_256x128.sv",
    "rtl/bti_sram_256x64.sv",
    "rtl/bti_sram_256x32.sv",
    "rtl/bti_sram_256x34.sv",
    "rtl/bti_regfile_32x46.sv",
    "rtl/bti_ring_station.sv",
    "rtl/bti_config.sv",
    "rtl/bti_table.sv",
    "rtl/bti_sequencer.sv",
    "rtl/bti_lookup.sv",
    "rtl/bti_tracker.sv",
    "rtl/bti_pins.sv",
    "rtl/bti_cache.sv",
    "rtl/bti_ops.sv",
    "rtl/bti_park.sv",
    "rtl/bti_local_read.sv",
    "rtl/bti_assembler.sv",
    "rtl/bti_core.sv",
    "rtl/bti.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bti_tb",
    "files": [
      "tb/bti_ref.sv",
      "tb/bti_handshake_check.sv",
      "tb/bti_local_memory.sv",
      "tb/bti_network.sv",
      "tb/bti_dispatch_sink.sv",
      "tb/bti_ring_host.sv",
      "tb/bti_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=resident",
      "+test=review",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bad_response",
      "+test=conflicts",
      "+test=tracker_full",
      "+test=alias",
      "+test=stalls",
      "+test=random +seed=3",
      "+test=random +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/bti_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bti_func.sdc"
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
