{
  "top": "trigger_engine",
  "files": [
    "build/fast/source/rtl/clock_gate.sv",
    "build/fast/source/rtl/synchronizer.sv",
    "build/fast/source/rtl/reset_synchronizer.sv",
    "build/fast/source/rtl/counter_ram.sv",
    "build/fast/source/rtl/descriptor_ram.sv",
    "build/fast/source/rtl/trigger_entry.sv",
    "build/fast/source/rtl/trigger_table.sv",
    "build/fast/source/rtl/fire_picker.sv",
    "build/fast/source/rtl/counter_bank.sv",
    "build/fast/source/rtl/event_intake.sv",
    "build/fast/source/rtl/update_bus.sv",
    "build/fast/source/rtl/chain_walker.sv",
    "build/fast/source/rtl/command_intake.sv",
    "build/fast/source/rtl/descriptor_store.sv",
    "build/fast/source/rtl/launch_unit.sv",
    "build/fast/source/rtl/ring_node.sv",
    "build/fast/source/rtl/ring_bridge.sv",
    "build/fast/source/rtl/status_registers.sv",
    "build/fast/source/rtl/trigger_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/fast/source/tb/trigger_engine_tb.sv"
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
