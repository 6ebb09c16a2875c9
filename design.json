{
  "top": "trigger_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/counter_ram.sv",
    "rtl/descriptor_ram.sv",
    "rtl/trigger_entry.sv",
    "rtl/trigger_table.sv",
    "rtl/fire_picker.sv",
    "rtl/counter_bank.sv",
    "rtl/event_intake.sv",
    "rtl/update_bus.sv",
    "rtl/chain_walker.sv",
    "rtl/command_intake.sv",
    "rtl/descriptor_store.sv",
    "rtl/launch_unit.sv",
    "rtl/ring_node.sv",
    "rtl/ring_bridge.sv",
    "rtl/status_registers.sv",
    "rtl/trigger_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.17647, "target_ns": 1.17647},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "trigger_engine_tb",
    "files": ["tb/trigger_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=samebank", "+test=stalls", "+test=banks",
                 "+test=probes", "+test=table", "+test=chains", "+test=ring",
                 "+test=resets", "+test=resets +seed=2", "+test=crossing", "+test=crossing +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_launches_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
