{
  "top": "fpc_top",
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
    "build/eco/src/rtl/port/fpc_port.sv",
    "build/eco/src/rtl/top/fpc_apb.sv",
    "build/eco/src/rtl/top/fpc_bank_count.sv",
    "build/eco/src/rtl/top/fpc_bank_table.sv",
    "build/eco/src/rtl/top/fpc_bank.sv",
    "build/eco/src/rtl/top/fpc_time.sv",
    "build/eco/src/rtl/top/fpc_xbar.sv",
    "build/eco/src/rtl/top/fpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "rx_hi_0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_lo_0",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_hi_1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_lo_1",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_hi_2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_lo_2",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_hi_3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_lo_3",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_hi_4",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_lo_4",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_hi_5",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_lo_5",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_hi_6",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_lo_6",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx_hi_7",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_lo_7",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpc_top_tb",
    "files": [
      "build/eco/src/tb/fpc_ref_port_pkg.sv",
      "build/eco/src/tb/fpc_ref_bank_pkg.sv",
      "build/eco/src/tb/fpc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=muxswitch",
      "+test=pairing",
      "+test=table",
      "+test=backpressure",
      "+test=hotbank",
      "+test=errors",
      "+test=apb",
      "+test=resets",
      "+test=ageing",
      "+test=capture",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/fpc_ref_bank_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fpc_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fpc_top/config.mk",
    "sdc": [
      "constraints/fpc_top_flow.sdc"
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
