{
  "top": "mme_engine",
  "files": [
    "rtl/mme_act_bank.sv",
    "rtl/mme_apb_regs.sv",
    "rtl/mme_batch_tracker.sv",
    "rtl/mme_bcast_station.sv",
    "rtl/mme_bf16_scale.sv",
    "rtl/mme_clock_gate.sv",
    "rtl/mme_control.sv",
    "rtl/mme_control_core.sv",
    "rtl/mme_engine.sv",
    "rtl/mme_fp32_add.sv",
    "rtl/mme_fp32_round.sv",
    "rtl/mme_fp8_mul.sv",
    "rtl/mme_group_table.sv",
    "rtl/mme_lane.sv",
    "rtl/mme_load_station.sv",
    "rtl/mme_regroup.sv",
    "rtl/mme_result_station.sv",
    "rtl/mme_scatter.sv",
    "rtl/mme_sequencer.sv",
    "rtl/mme_skid.sv",
    "rtl/mme_sram_256x128.sv",
    "rtl/mme_sram_256x256.sv",
    "rtl/mme_sram_256x32.sv",
    "rtl/mme_sram_64x256.sv",
    "rtl/mme_sum4.sv",
    "rtl/mme_sync.sv",
    "rtl/mme_tile.sv",
    "rtl/mme_tile_results.sv",
    "rtl/mme_weight_dist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mme_tb",
    "files": [
      "tb/mme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=regroup",
      "+test=groups",
      "+test=weights",
      "+test=reload,special",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both,reset_edge",
      "+test=apb",
      "+test=nb_change,bank_order,stray_beat"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mme_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x128",
    "mme_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/settings.tcl",
    "sdc": [
      "constraints/engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_occupancy_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
