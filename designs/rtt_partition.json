{
  "top": "rtt_partition",
  "files": [
    "rtl/rtt_pkg.sv",
    "rtl/rtt_clock_gate.sv",
    "rtl/rtt_sram_sp.sv",
    "rtl/rtt_mix_line.sv",
    "rtl/rtt_mix_pipeline.sv",
    "rtl/rtt_lane.sv",
    "rtl/rtt_lane_queue.sv",
    "rtl/rtt_arbiter.sv",
    "rtl/rtt_table_stage.sv",
    "rtl/rtt_shard.sv",
    "rtl/rtt_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rtt_tb",
    "files": [
      "rtl/rtt_sync.sv",
      "rtl/rtt_reset_tree.sv",
      "rtl/rtt_clear_timer.sv",
      "rtl/rtt_station.sv",
      "rtl/rtt_ungated_station.sv",
      "rtl/rtt_parser_stations.sv",
      "rtl/rtt_sram_tp.sv",
      "rtl/rtt_crossbar.sv",
      "rtl/rtt_estimator_bank.sv",
      "rtl/rtt_estimator.sv",
      "rtl/rtt_regs.sv",
      "rtl/rtt_top.sv",
      "tb/rtt_parser_pins.sv",
      "tb/rtt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=handshake",
      "+test=retransmit",
      "+test=estimator",
      "+test=expiry",
      "+test=overflow",
      "+test=scrub",
      "+test=registers",
      "+test=step",
      "+test=repeats",
      "+test=skew"
    ],
    "instance": "dut.u_partition_0"
  },
  "spec": "doc/interface.rst",
  "model": "model/rtt_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtt_partition/config.mk",
    "sdc": [
      "constraints/rtt_partition.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Real-time network flow feature extraction system design, Journal of Harbin University of Science and Technology, 2017"
    ]
  }
}
