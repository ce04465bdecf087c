{
  "top": "csv_tile",
  "files": [
    "rtl/csv_pkg.sv",
    "rtl/csv_boundary_rank.sv",
    "rtl/csv_carry_save_tree.sv",
    "rtl/csv_classifier.sv",
    "rtl/csv_clock_gate.sv",
    "rtl/csv_config_regs.sv",
    "rtl/csv_convert_lane.sv",
    "rtl/csv_date_unit.sv",
    "rtl/csv_dispatch.sv",
    "rtl/csv_extractor.sv",
    "rtl/csv_field_locator.sv",
    "rtl/csv_field_queue.sv",
    "rtl/csv_packer.sv",
    "rtl/csv_quote_state.sv",
    "rtl/csv_schema_table.sv",
    "rtl/csv_tile_back.sv",
    "rtl/csv_tile_egress.sv",
    "rtl/csv_tile_front.sv",
    "rtl/csv_tile_ingress.sv",
    "rtl/csv_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csv_tile_tb",
    "files": [
      "tb/csv_bench_pkg.sv",
      "tb/csv_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic +then=beat_latency,record_burst_latency,marker_burst_latency",
      "+test=rates +then=beat_gap_latency,split_group_latency,long_skip,skip_runs",
      "+test=groups +then=paced_latency,paced_plain_latency,paced_date_latency,random_numeric_latency",
      "+test=groups +stall=0 +stall_start=50 +stall_cycles=400",
      "+test=dense +then=dense_latency,empty_latency,sparse_latency,dispatch_window,record_pass",
      "+test=config +then=short_date_latency,mixed_date_latency,quoted_numeric_latency,date_run_latency,quoted_date_latency",
      "+test=config_stall +stall=0 +stall_start=20 +stall_cycles=300",
      "+test=random +seed=1 +credit_delay=4 +gaps=3",
      "+test=mismatch +then=pair_latency",
      "+test=reset",
      "+test=overflow"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csv_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "tools/tile.mk",
    "sdc": [
      "constraints/csv_tile.func.sdc"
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