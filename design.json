{
  "top": "amiens_rmu",
  "files": [
    "rtl/rmu_pkg.sv",
    "rtl/rmu_clock_gate.sv",
    "rtl/rmu_clock_divider.sv",
    "rtl/rmu_reset_sync.sv",
    "rtl/rmu_sram_256x64.sv",
    "rtl/rmu_sram_128x64_1r1w.sv",
    "rtl/rmu_ingress.sv",
    "rtl/rmu_bank_install_queue.sv",
    "rtl/rmu_bank_replay.sv",
    "rtl/rmu_bank_counter.sv",
    "rtl/rmu_bank.sv",
    "rtl/rmu_tracker_port.sv",
    "rtl/rmu_tracker.sv",
    "rtl/rmu_fill.sv",
    "rtl/rmu_egress.sv",
    "rtl/rmu_hot_queue.sv",
    "rtl/rmu_csr.sv",
    "rtl/amiens_rmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "amiens_rmu_tb",
    "files": [
      "tb/rmu_ref_model.sv",
      "tb/amiens_rmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss_fill,egress_stall,commit_count,bank_commit_count",
      "+test=migration",
      "+test=ce_errors,axil,reset_axil,slot_response_backlog",
      "+test=epoch_hot,reset_core,random +seed=2",
      "+test=random +seed=1",
      "+test=review_stalled_lane,counter_sweep,hot_pairs",
      "+test=review_post_race,tracker_slots",
      "+test=review_commit_order,tracker_full_lanes,slot_older_phases,slot_lane_traffic",
      "+test=review_install_counts",
      "+test=review_reset_move,queue_reset_burst",
      "+test=review_reset_fill,fill_reset_ids,counter_way_address"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rmu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/amiens_rmu.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Software Hint-Driven Data Management for Hybrid Memory in Mobile Systems, ACM TECS 21(1), 2022, Sections 3.4 and 3.5"
    ]
  }
}
