{
  "top": "eab_top",
  "files": [
    "rtl/common/eab_clock_buf.v",
    "rtl/common/eab_clock_gate.v",
    "rtl/common/eab_clock_mux.v",
    "rtl/common/eab_reset_sync.v",
    "rtl/common/eab_sram_128x64.v",
    "rtl/common/eab_sram_256x32.v",
    "rtl/common/eab_sync.v",
    "rtl/link/eab_link.v",
    "rtl/link/link_align.v",
    "rtl/link/link_capture.v",
    "rtl/link/link_delineator.v",
    "rtl/link/link_descrambler.v",
    "rtl/link/link_elastic.v",
    "rtl/link/link_event_sync.v",
    "rtl/link/link_lock.v",
    "rtl/link/link_marker.v",
    "rtl/link/link_status.v",
    "rtl/top/eab_axi.v",
    "rtl/top/eab_clocks.v",
    "rtl/top/eab_deskew.v",
    "rtl/top/eab_egress.v",
    "rtl/top/eab_event_counter.v",
    "rtl/top/eab_hec.v",
    "rtl/top/eab_merge.v",
    "rtl/top/eab_plane_control.v",
    "rtl/top/eab_planes.v",
    "rtl/top/eab_regs.v",
    "rtl/top/eab_release.v",
    "rtl/top/eab_schedule.v",
    "rtl/top/eab_scan_gate.v",
    "rtl/top/eab_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eab_tb",
    "files": [
      "model/eab_ref.sv",
      "tb/eab_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ppm",
      "+test=skew",
      "+test=errors",
      "+test=credits",
      "+test=axi",
      "+test=planes",
      "+test=resets +case=alone",
      "+test=resets +case=together",
      "+test=resets +case=random +random_start +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets +case=sweep",
      "+test=phase"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eab_ref.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "eab_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eab_top/config.mk",
    "sdc": [
      "constraints/eab_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
