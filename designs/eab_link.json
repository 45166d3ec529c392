{
  "top": "eab_link",
  "files": [
    "rtl/common/eab_clock_mux.v",
    "rtl/common/eab_reset_sync.v",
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
    "rtl/link/link_status.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk",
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
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "eab_link_tb",
    "files": [
      "model/eab_ref.sv",
      "tb/link/eab_link_tb_pkg.sv",
      "tb/link/eab_link_tb.sv"
    ],
    "inc": [
      "tb/link"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=offsets +ppm=100 +first=0",
      "+test=offsets +ppm=-100 +first=8",
      "+test=hunt",
      "+test=markers",
      "+test=clear",
      "+test=stopped",
      "+test=resets +case=alone",
      "+test=resets +case=together",
      "+test=resets +case=random +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eab_ref.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/eab_link/config.mk",
    "sdc": [
      "constraints/eab_link_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
