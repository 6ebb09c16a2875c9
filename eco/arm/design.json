{
  "top": "trigger_engine",
  "files": [
    "build/arm/source/rtl/clock_gate.sv",
    "build/arm/source/rtl/synchronizer.sv",
    "build/arm/source/rtl/reset_synchronizer.sv",
    "build/arm/source/rtl/counter_ram.sv",
    "build/arm/source/rtl/descriptor_ram.sv",
    "build/arm/source/rtl/trigger_entry.sv",
    "build/arm/source/rtl/trigger_table.sv",
    "build/arm/source/rtl/fire_picker.sv",
    "build/arm/source/rtl/counter_bank.sv",
    "build/arm/source/rtl/event_intake.sv",
    "build/arm/source/rtl/update_bus.sv",
    "build/arm/source/rtl/chain_walker.sv",
    "build/arm/source/rtl/command_intake.sv",
    "build/arm/source/rtl/descriptor_store.sv",
    "build/arm/source/rtl/launch_unit.sv",
    "build/arm/source/rtl/ring_node.sv",
    "build/arm/source/rtl/ring_bridge.sv",
    "build/arm/source/rtl/status_registers.sv",
    "build/arm/source/rtl/trigger_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.17647,
      "target_ns": 1.17647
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
    "top": "trigger_engine_tb",
    "files": [
      "build/arm/source/tb/trigger_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=samebank",
      "+test=stalls",
      "+test=banks",
      "+test=probes",
      "+test=table",
      "+test=chains",
      "+test=ring",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=crossing",
      "+test=crossing +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_launches_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
