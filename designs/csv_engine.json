{
  "top": "csv_engine",
  "files": [
    "rtl/csv_pkg.sv",
    "rtl/csv_boundary_count.sv",
    "rtl/csv_boundary_rank.sv",
    "rtl/csv_carry_save_tree.sv",
    "rtl/csv_classifier.sv",
    "rtl/csv_clock_gate.sv",
    "rtl/csv_clock_mux.sv",
    "rtl/csv_config_decoder.sv",
    "rtl/csv_config_regs.sv",
    "rtl/csv_convert_lane.sv",
    "rtl/csv_date_unit.sv",
    "rtl/csv_dispatch.sv",
    "rtl/csv_egress_arbiter.sv",
    "rtl/csv_egress_receiver.sv",
    "rtl/csv_egress_slice.sv",
    "rtl/csv_egress_stage.sv",
    "rtl/csv_extractor.sv",
    "rtl/csv_field_locator.sv",
    "rtl/csv_field_queue.sv",
    "rtl/csv_ingress_link.sv",
    "rtl/csv_ingress_slice.sv",
    "rtl/csv_packer.sv",
    "rtl/csv_quote_state.sv",
    "rtl/csv_reset_sync.sv",
    "rtl/csv_schema_table.sv",
    "rtl/csv_tile.sv",
    "rtl/csv_tile_back.sv",
    "rtl/csv_tile_egress.sv",
    "rtl/csv_tile_front.sv",
    "rtl/csv_tile_ingress.sv",
    "rtl/csv_tile_link.sv",
    "rtl/csv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "csv_engine_tb",
    "files": [
      "tb/csv_bench_pkg.sv",
      "tb/csv_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic +then=beat_latency,record_burst_latency,marker_burst_latency,burst_queue_latency",
      "+test=rates +then=beat_gap_latency,split_group_latency,long_skip,skip_runs,date_flag_rates",
      "+test=groups +then=paced_latency,paced_plain_latency,paced_date_latency,random_numeric_latency,quoted_date_tile_rate",
      "+test=groups +stall=all +stall_start=50 +stall_cycles=400",
      "+test=dense +then=leave_age,leave_age_even,dense_latency,empty_latency,sparse_latency,dispatch_window,record_pass",
      "+test=config +then=short_date_latency,mixed_date_latency,quoted_numeric_latency,date_run_latency,quoted_date_latency",
      "+test=config_stall +stall=0",
      "+test=random +seed=1 +ready=random +gaps=3",
      "+test=mismatch +then=pair_latency,pair_order_latency,pair_load_latency",
      "+test=reset",
      "+test=overflow +then=full_first,timestamp_skip_rate,channel_mix_rate,block_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csv_model.py",
  "macros": [
    "csv_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/engine.mk",
    "sdc": [
      "constraints/csv_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fields_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}