{
  "top": "guillemot",
  "files": [
    "rtl/guillemot_pkg.sv",
    "rtl/channelizer.sv",
    "rtl/channelizer_fft.sv",
    "rtl/channelizer_filter.sv",
    "rtl/channelizer_multiplier.sv",
    "rtl/channelizer_output.sv",
    "rtl/channelizer_twiddle.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/coef_arbiter.sv",
    "rtl/energy.sv",
    "rtl/energy_log.sv",
    "rtl/guillemot.sv",
    "rtl/guillemot_core.sv",
    "rtl/host.sv",
    "rtl/host_counter.sv",
    "rtl/host_fifo.sv",
    "rtl/host_regs.sv",
    "rtl/host_spi.sv",
    "rtl/mbist.sv",
    "rtl/mbist_collar.sv",
    "rtl/radio_rx.sv",
    "rtl/reset_sync.sv",
    "rtl/search.sv",
    "rtl/search_crossbar.sv",
    "rtl/search_hit_stage.sv",
    "rtl/search_hop_offset.sv",
    "rtl/search_lane.sv",
    "rtl/search_sequencer.sv",
    "rtl/search_set_queue.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tracker.sv",
    "rtl/tracker_bin_stream.sv",
    "rtl/tracker_context.sv",
    "rtl/tracker_crc8.sv",
    "rtl/tracker_decode_queue.sv",
    "rtl/tracker_engine.sv",
    "rtl/tracker_hit_queue.sv",
    "rtl/viterbi.sv",
    "rtl/viterbi_acs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "rf_a_clk",
      "period_ns": 62.5,
      "target_ns": 62.5
    },
    {
      "port": "rf_b_clk",
      "period_ns": 62.5,
      "target_ns": 62.5
    },
    {
      "port": "spi_sck",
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
    "top": "guillemot_tb",
    "files": [
      "tb/spi_host.sv",
      "tb/radio_source.sv",
      "tb/guillemot_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=reset",
      "+test=fullscale",
      "+test=frames",
      "+test=sets",
      "+test=memory_fault +stuck_memory=u_tap_a +stuck_bit=37"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/guillemot_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypotheses_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
