{
  "top": "ufd_engine",
  "files": [
    "rtl/ufd_pkg.sv",
    "rtl/candidate_arbiter.sv",
    "rtl/clock_gate.sv",
    "rtl/cluster_out.sv",
    "rtl/defect_extract.sv",
    "rtl/dispatcher.sv",
    "rtl/find_pass.sv",
    "rtl/growth_lane.sv",
    "rtl/lane_xbar.sv",
    "rtl/link_fifo.sv",
    "rtl/packet_rx.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_ctrl.sv",
    "rtl/reset_sync.sv",
    "rtl/row_directory.sv",
    "rtl/spatial_index.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x34.sv",
    "rtl/sync_cell.sv",
    "rtl/uf_bank.sv",
    "rtl/uf_find_engine.sv",
    "rtl/uf_union_writer.sv",
    "rtl/ufd_core.sv",
    "rtl/ufd_engine.sv",
    "rtl/union_find.sv",
    "rtl/window_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "link_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ufd_engine_tb",
    "files": [
      "tb/ufd_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +seed=1",
      "+case=config_flush_members +seed=2",
      "+case=dense +seed=3",
      "+case=resets_scan +seed=4",
      "+case=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+case=errors +seed=6",
      "+case=backpressure +seed=7",
      "+case=sides +seed=8",
      "+case=long_rows_appends +seed=9",
      "+case=review_roots +seed=10",
      "+case=latency_wrap +seed=11",
      "+case=late_merge_room +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ufd_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
