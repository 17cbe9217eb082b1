{
  "top": "mac_array",
  "files": [
    "build/degraded/rtl/mac_pkg.sv",
    "build/degraded/rtl/clock_gate.sv",
    "build/degraded/rtl/sync_cell.sv",
    "build/degraded/rtl/reset_sync.sv",
    "build/degraded/rtl/main_reset_sync.sv",
    "build/degraded/rtl/lane.sv",
    "build/degraded/rtl/operand_crossbar.sv",
    "build/degraded/rtl/pair_checker.sv",
    "build/degraded/rtl/replay_control.sv",
    "build/degraded/rtl/weight_bank.sv",
    "build/degraded/rtl/activation_buffer.sv",
    "build/degraded/rtl/lane_partition.sv",
    "build/degraded/rtl/spine_register.sv",
    "build/degraded/rtl/act_loader.sv",
    "build/degraded/rtl/weight_loader.sv",
    "build/degraded/rtl/result_collector.sv",
    "build/degraded/rtl/register_file.sv",
    "build/degraded/rtl/ring_node.sv",
    "build/degraded/rtl/mac_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/degraded/tb/mac_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/degraded/tests/cases"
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
  "model": "build/degraded/model/mac_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "lane_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mac_array_1200_eco/config.mk",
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
