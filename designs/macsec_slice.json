{
  "top": "macsec_slice",
  "files": [
    "rtl/macsec_pkg.sv",
    "rtl/sram_bist.sv",
    "rtl/sram_secy_map.sv",
    "rtl/sram_sc_table.sv",
    "rtl/sram_pn_bank.sv",
    "rtl/sram_rob.sv",
    "rtl/macsec_pn_bank.sv",
    "rtl/slice_bist_ctrl.sv",
    "rtl/slice_lookup.sv",
    "rtl/rob_issue.sv",
    "rtl/slice_rob.sv",
    "rtl/slice_cfg.sv",
    "rtl/slice_egress.sv",
    "rtl/macsec_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "macsec_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/clock_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/test_access.sv",
      "rtl/xbar_arbiter.sv",
      "rtl/xbar_queue.sv",
      "rtl/xbar_match.sv",
      "rtl/xbar.sv",
      "rtl/cfg_hub.sv",
      "rtl/macsec_top.sv",
      "tb/macsec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=contended,schedule",
      "+test=shared_sa,credit_starve",
      "+test=config",
      "+test=config_pn",
      "+test=config_held,write_order",
      "+test=pn_write_congested,pn_write_contended",
      "+test=reset,reset_credits",
      "+test=reset_bist",
      "+test=bist,bist_drain",
      "+test=bist_fault +fakeram7_256x32_addr_stuck0=3 +fakeram_256x128_addr_stuck0=5 +fakeregfile_128x64_addr_stuck0=2 +fakeregfile_64x64_addr_stuck0=1",
      "+test=bist_rerequest +fakeregfile_64x64_addr_stuck0=1 +fakeregfile_64x64_addr_stuck0_from_ns=2400"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/macsec_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "constraints/macsec_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
