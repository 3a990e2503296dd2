{
  "top": "sdi_port",
  "files": [
    "rtl/sdi_pkg.sv",
    "rtl/sdi_clock_gate.sv",
    "rtl/sdi_sram_2p_256x32.sv",
    "rtl/sdi_fifo.sv",
    "rtl/sdi_rx_descramble.sv",
    "rtl/sdi_rx_align.sv",
    "rtl/sdi_rx_check.sv",
    "rtl/sdi_anc_parse.sv",
    "rtl/sdi_filter.sv",
    "rtl/sdi_extract.sv",
    "rtl/sdi_tx_insert.sv",
    "rtl/sdi_tx_stream.sv",
    "rtl/sdi_tx_timing.sv",
    "rtl/sdi_tx_queue.sv",
    "rtl/sdi_tx_crc.sv",
    "rtl/sdi_tx_scramble.sv",
    "rtl/sdi_house_timer.sv",
    "rtl/sdi_port_regs.sv",
    "rtl/sdi_link_node.sv",
    "rtl/sdi_xb_station.sv",
    "rtl/sdi_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_video",
      "period_ns": 6.734,
      "target_ns": 6.734
    }
  ],
  "reset": null,
  "bench": {
    "top": "coua_sdi_tb",
    "files": [
      "rtl/sdi_ahb_slave.sv",
      "rtl/sdi_cdc_bridge.sv",
      "rtl/sdi_hub.sv",
      "rtl/sdi_hub_buffer.sv",
      "rtl/sdi_hub_counter.sv",
      "rtl/sdi_hub_link.sv",
      "rtl/sdi_hub_regs.sv",
      "rtl/sdi_library.sv",
      "rtl/sdi_merge.sv",
      "rtl/sdi_reset_cross.sv",
      "rtl/sdi_reset_sync.sv",
      "rtl/sdi_scheduler.sv",
      "rtl/sdi_sram_1p_256x64.sv",
      "rtl/sdi_strobe.sv",
      "rtl/sdi_sync.sv",
      "rtl/coua_sdi.sv",
      "model/sdi_model_pkg.sv",
      "model/sdi_line_builder.sv",
      "tb/sdi_scoreboard_pkg.sv",
      "tb/sdi_ahb_master.sv",
      "tb/sdi_source.sv",
      "tb/sdi_tx_monitor.sv",
      "tb/sdi_audio_monitor.sv",
      "tb/coua_sdi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=bridge",
      "+test=ready",
      "+test=receive",
      "+test=align",
      "+test=insert",
      "+test=format",
      "+test=pair",
      "+test=hd1080p50",
      "+test=ahb",
      "+test=switch_line"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sdi_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sdi_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
