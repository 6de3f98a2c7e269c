{
  "top": "fpc_port",
  "files": [
    "build/eco/src/rtl/fpc_pkg.sv",
    "build/eco/src/rtl/common/fpc_clkgate.sv",
    "build/eco/src/rtl/common/fpc_clkmux2.sv",
    "build/eco/src/rtl/common/fpc_ram256x64.sv",
    "build/eco/src/rtl/common/fpc_rf128x64.sv",
    "build/eco/src/rtl/common/fpc_rstsync.sv",
    "build/eco/src/rtl/common/fpc_sync.sv",
    "build/eco/src/rtl/macros/fakeram_256x64.sv",
    "build/eco/src/rtl/macros/fakeregfile_128x64.sv",
    "build/eco/src/rtl/port/fpc_clkmux.sv",
    "build/eco/src/rtl/port/fpc_evfifo.sv",
    "build/eco/src/rtl/port/fpc_flitbuf.sv",
    "build/eco/src/rtl/port/fpc_lane.sv",
    "build/eco/src/rtl/port/fpc_ltp.sv",
    "build/eco/src/rtl/port/fpc_parse.sv",
    "build/eco/src/rtl/port/fpc_pstat.sv",
    "build/eco/src/rtl/port/fpc_vl.sv",
    "build/eco/src/rtl/port/fpc_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "rx_hi",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_lo",
      "period_ns": 2.56,
      "target_ns": 2.56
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
    "top": "fpc_port_tb",
    "files": [
      "build/eco/src/tb/fpc_ref_port_pkg.sv",
      "build/eco/src/tb/fpc_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=mixed",
      "+test=rate50",
      "+test=b2b",
      "+test=preempt",
      "+test=errors",
      "+test=replay",
      "+test=gap",
      "+test=overflow",
      "+test=capture",
      "+test=softreset",
      "+test=hardreset",
      "+test=rateswitch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/fpc_ref_port_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fpc_port/config.mk",
    "sdc": [
      "constraints/fpc_port_flow.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
