{
  "top": "lena_adm",
  "files": [
    "rtl/adm_sync.sv",
    "rtl/adm_reset_sync.sv",
    "rtl/adm_clock_gate.sv",
    "rtl/adm_gray_fifo.sv",
    "rtl/adm_bank.sv",
    "rtl/adm_revision_tie.sv",
    "rtl/adm_spi.sv",
    "rtl/adm_regs.sv",
    "rtl/adm_frame.sv",
    "rtl/adm_rx_frame.sv",
    "rtl/adm_rx_write.sv",
    "rtl/adm_rx_port.sv",
    "rtl/adm_xbar.sv",
    "rtl/adm_read.sv",
    "rtl/adm_tx_port.sv",
    "rtl/adm_aps_monitor.sv",
    "rtl/adm_aps_squelch.sv",
    "rtl/adm_aps.sv",
    "rtl/adm_core.sv",
    "rtl/lena_adm.sv"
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
      "tb/lena_adm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "EXPECT_REVISION=16'h0040"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/adm_model.py",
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
