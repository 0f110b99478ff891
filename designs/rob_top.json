{
  "top": "rob_top",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_ahb_slave.sv",
    "rtl/rob_allocator.sv",
    "rtl/rob_bank.sv",
    "rtl/rob_bank_first_free.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_config_cdc.sv",
    "rtl/rob_control.sv",
    "rtl/rob_crossbar.sv",
    "rtl/rob_delay.sv",
    "rtl/rob_descriptor_fifo.sv",
    "rtl/rob_engine.sv",
    "rtl/rob_engine_queue.sv",
    "rtl/rob_engine_release.sv",
    "rtl/rob_event_counters.sv",
    "rtl/rob_ingress_lane.sv",
    "rtl/rob_link_network.sv",
    "rtl/rob_read_arbiter.sv",
    "rtl/rob_read_port.sv",
    "rtl/rob_reset_sync.sv",
    "rtl/rob_secded_decode.sv",
    "rtl/rob_secded_encode.sv",
    "rtl/rob_slice.sv",
    "rtl/rob_sram_256x32.sv",
    "rtl/rob_sram_256x64.sv",
    "rtl/rob_status_cdc.sv",
    "rtl/rob_sync.sv",
    "rtl/rob_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_tb",
    "files": [
      "tb/rob_tb_pkg.sv",
      "tb/rob_tb_ahb.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=drops",
      "+test=timeout",
      "+test=full",
      "+test=ecc",
      "+test=idle_wake",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=protocol"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rob_top.sdc"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rob_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "rob_slice"
  ],
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
