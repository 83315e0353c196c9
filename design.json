{
  "top": "nisqually_ptd",
  "files": [
    "rtl/ptd_sync.v",
    "rtl/ptd_reset_sync.v",
    "rtl/ptd_clock_gate.v",
    "rtl/ptd_clock_mux.v",
    "rtl/ptd_sram_256x64.v",
    "rtl/ptd_sram_128x64.v",
    "rtl/ptd_regfile_128x64.v",
    "rtl/ptd_occ.v",
    "rtl/ptd_rx_ingest.v",
    "rtl/ptd_elastic_buffer.v",
    "rtl/ptd_dispatch.v",
    "rtl/ptd_config.v",
    "rtl/ptd_lane.v",
    "rtl/ptd_return_stack.v",
    "rtl/ptd_mark_in.v",
    "rtl/ptd_formatter.v",
    "rtl/ptd_pass_through.v",
    "rtl/nisqually_ptd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "model/ptd_model.sv",
      "tb/nisqually_ptd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=overload +seed=8",
      "+test=returns +seed=2",
      "+test=returns +seed=12",
      "+test=queues +seed=3",
      "+test=reset +seed=4",
      "+test=reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=decode +seed=6",
      "+test=decode +seed=16",
      "+test=occ +seed=7",
      "+test=carry +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ptd_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/nisqually_ptd.sdc"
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
