{
  "top": "nisqually_ptd",
  "files": [
    "build/eco1/src/rtl/ptd_sync.v",
    "build/eco1/src/rtl/ptd_reset_sync.v",
    "build/eco1/src/rtl/ptd_clock_gate.v",
    "build/eco1/src/rtl/ptd_clock_mux.v",
    "build/eco1/src/rtl/ptd_sram_256x64.v",
    "build/eco1/src/rtl/ptd_sram_128x64.v",
    "build/eco1/src/rtl/ptd_regfile_128x64.v",
    "build/eco1/src/rtl/ptd_occ.v",
    "build/eco1/src/rtl/ptd_rx_ingest.v",
    "build/eco1/src/rtl/ptd_elastic_buffer.v",
    "build/eco1/src/rtl/ptd_dispatch.v",
    "build/eco1/src/rtl/ptd_config.v",
    "build/eco1/src/rtl/ptd_lane.v",
    "build/eco1/src/rtl/ptd_return_stack.v",
    "build/eco1/src/rtl/ptd_mark_in.v",
    "build/eco1/src/rtl/ptd_formatter.v",
    "build/eco1/src/rtl/ptd_pass_through.v",
    "build/eco1/src/rtl/nisqually_ptd.v"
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
      "build/eco1/src/model/ptd_model.sv",
      "build/eco1/src/tb/nisqually_ptd_tb.sv"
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
      "+test=carry +seed=9",
      "+test=ignored +seed=21"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/ptd_model.sv",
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
