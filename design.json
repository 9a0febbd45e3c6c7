{
  "top": "rem_top",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/sram_128x64_1r1w.v",
    "rtl/desc_intake.v",
    "rtl/desc_buffer.v",
    "rtl/layer_loader.v",
    "rtl/compare_exchange.v",
    "rtl/sort_network.v",
    "rtl/desc_fetch.v",
    "rtl/resolver.v",
    "rtl/stream_intake.v",
    "rtl/stream_fifo.v",
    "rtl/gather_xbar.v",
    "rtl/re_output.v",
    "rtl/reg_port.v",
    "rtl/reg_cdc.v",
    "rtl/rem_regs.v",
    "rtl/rem_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rem_tb",
    "files": [
      "tb/rem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_ready",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=bad_desc",
      "+test=partial_beats",
      "+test=live_groups",
      "+test=full_band",
      "+test=dmrs_data_16",
      "+test=empty_layers",
      "+test=scheduler_restart",
      "+test=overlap_same_stream"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rem_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/rem_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
