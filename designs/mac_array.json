{
  "top": "mac_array",
  "files": [
    "rtl/mac_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/main_reset_sync.sv",
    "rtl/lane.sv",
    "rtl/operand_crossbar.sv",
    "rtl/pair_checker.sv",
    "rtl/replay_control.sv",
    "rtl/weight_bank.sv",
    "rtl/activation_buffer.sv",
    "rtl/lane_partition.sv",
    "rtl/spine_register.sv",
    "rtl/act_loader.sv",
    "rtl/weight_loader.sv",
    "rtl/result_collector.sv",
    "rtl/register_file.sv",
    "rtl/ring_node.sv",
    "rtl/mac_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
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
    "top": "mac_array_tb",
    "files": [
      "tb/mac_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=short",
      "+test=transient",
      "+test=permanent",
      "+test=log",
      "+test=regs",
      "+test=resets",
      "+test=random1 +seed=1",
      "+test=random2 +seed=2",
      "+test=sweep",
      "+test=drain"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mac_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "lane_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mac_array/config.mk",
    "sdc": [
      "constraints/mac_array.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
