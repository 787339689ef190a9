{
  "top": "mlfq_partition",
  "files": [
    "rtl/mlfq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/mlfq_rank_key.sv",
    "rtl/mlfq_crc32.sv",
    "rtl/mlfq_intake.sv",
    "rtl/mlfq_flow_table.sv",
    "rtl/mlfq_victim_rank.sv",
    "rtl/mlfq_overlay.sv",
    "rtl/mlfq_update.sv",
    "rtl/mlfq_partition_control.sv",
    "rtl/mlfq_thresholds.sv",
    "rtl/mlfq_result_pipe.sv",
    "rtl/mlfq_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlfq_tb",
    "files": [
      "rtl/mlfq_pkg.sv",
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_1p_256x32.sv",
      "rtl/mlfq_event_counter.sv",
      "rtl/mlfq_size_bin.sv",
      "rtl/mlfq_final_intake.sv",
      "rtl/mlfq_binner.sv",
      "rtl/mlfq_histogram.sv",
      "rtl/mlfq_epoch_timer.sv",
      "rtl/mlfq_epoch_scan.sv",
      "rtl/mlfq_broadcast.sv",
      "rtl/metal_revision.sv",
    "rtl/mlfq_regfile.sv",
      "rtl/mlfq_reg_frontend.sv",
      "rtl/mlfq_demoter.sv",
      "tb/mlfq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=flows",
      "+test=aging",
      "+test=stamps",
      "+test=drain",
      "+test=parity",
      "+test=heavymiss",
      "+test=regport",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_both"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_partition0"
  },
  "spec": "doc/specification.rst",
  "model": "model/mlfq_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_mdesc_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "flow/mlfq_partition/config.mk",
    "sdc": [
      "constraints/mlfq_partition_func.sdc"
    ]
  }
}
