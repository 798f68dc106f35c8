{
  "top": "lena_adm",
  "files": [
    "build/eco/src/rtl/adm_sync.sv",
    "build/eco/src/rtl/adm_reset_sync.sv",
    "build/eco/src/rtl/adm_clock_gate.sv",
    "build/eco/src/rtl/adm_gray_fifo.sv",
    "build/eco/src/rtl/adm_bank.sv",
    "build/eco/src/rtl/adm_spi.sv",
    "build/eco/src/rtl/adm_regs.sv",
    "build/eco/src/rtl/adm_frame.sv",
    "build/eco/src/rtl/adm_rx_frame.sv",
    "build/eco/src/rtl/adm_rx_write.sv",
    "build/eco/src/rtl/adm_rx_port.sv",
    "build/eco/src/rtl/adm_xbar.sv",
    "build/eco/src/rtl/adm_read.sv",
    "build/eco/src/rtl/adm_tx_port.sv",
    "build/eco/src/rtl/adm_aps_monitor.sv",
    "build/eco/src/rtl/adm_aps_squelch.sv",
    "build/eco/src/rtl/adm_aps.sv",
    "build/eco/src/rtl/adm_core.sv",
    "build/eco/src/rtl/lena_adm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "ref_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "rxe_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "rxw_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "rxa_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lena_adm_tb",
    "files": [
      "build/metal/src/tb/lena_adm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=kbytes",
      "+test=sfsd",
      "+test=ais_loc",
      "+test=port_reset",
      "+test=spi",
      "+test=commit_switch",
      "+test=both_sides",
      "+test=slip_window",
      "+test=commit",
      "+test=idle",
      "+test=clock_stop_long"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "CASES_DIR=\"build/metal/src/tests/cases/\"",
      "EXPECT_REVISION=16'h0000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/model/adm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lena_adm.sdc"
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
