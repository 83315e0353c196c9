{
  "top": "nisqually_ptd",
  "files": [
    "build/1ghz_lp/src/rtl/ptd_sync.v",
    "build/1ghz_lp/src/rtl/ptd_reset_sync.v",
    "build/1ghz_lp/src/rtl/ptd_clock_gate.v",
    "build/1ghz_lp/src/rtl/ptd_clock_mux.v",
    "build/1ghz_lp/src/rtl/ptd_sram_256x64.v",
    "build/1ghz_lp/src/rtl/ptd_sram_128x64.v",
    "build/1ghz_lp/src/rtl/ptd_regfile_128x64.v",
    "build/1ghz_lp/src/rtl/ptd_occ.v",
    "build/1ghz_lp/src/rtl/ptd_rx_ingest.v",
    "build/1ghz_lp/src/rtl/ptd_elastic_buffer.v",
    "build/1ghz_lp/src/rtl/ptd_dispatch.v",
    "build/1ghz_lp/src/rtl/ptd_config.v",
    "build/1ghz_lp/src/rtl/ptd_lane.v",
    "build/1ghz_lp/src/rtl/ptd_return_stack.v",
    "build/1ghz_lp/src/rtl/ptd_mark_in.v",
    "build/1ghz_lp/src/rtl/ptd_formatter.v",
    "build/1ghz_lp/src/rtl/ptd_pass_through.v",
    "build/1ghz_lp/src/rtl/nisqually_ptd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_rx",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nisqually_ptd_tb",
    "files": [
      "build/1ghz_lp/src/model/ptd_model.sv",
      "build/1ghz_lp/src/tb/nisqually_ptd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=1.0",
      "+test=overload +seed=8 +period_ns=1.0",
      "+test=returns +seed=2 +period_ns=1.0",
      "+test=returns +seed=13 +period_ns=1.0",
      "+test=queues +seed=3 +period_ns=1.0",
      "+test=reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +period_ns=1.0",
      "+test=reset +seed=3 +period_ns=1.0",
      "+test=decode +seed=6 +period_ns=1.0",
      "+test=decode +seed=16 +period_ns=1.0",
      "+test=occ +seed=7 +period_ns=1.0",
      "+test=carry +seed=9 +period_ns=1.0",
      "+test=ignored +seed=21 +period_ns=1.0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/1ghz_lp/src/model/ptd_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/1ghz_lp/nisqually_ptd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": 5.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
