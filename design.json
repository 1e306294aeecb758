{
  "top": "downham_nfc",
  "files": [
    "rtl/downham_nfc.v",
    "rtl/nfc_buffer_track.v",
    "rtl/nfc_cdc_fifo.v",
    "rtl/nfc_chan_clock_mux.v",
    "rtl/nfc_chan_seq.v",
    "rtl/nfc_clock_gate.v",
    "rtl/nfc_clock_mux2.v",
    "rtl/nfc_clocks.v",
    "rtl/nfc_codec_port.v",
    "rtl/nfc_completion.v",
    "rtl/nfc_crc32.v",
    "rtl/nfc_data_fifo.v",
    "rtl/nfc_die_engine.v",
    "rtl/nfc_die_queue.v",
    "rtl/nfc_die_sched.v",
    "rtl/nfc_dispatch.v",
    "rtl/nfc_first_set.v",
    "rtl/nfc_intake.v",
    "rtl/nfc_phase_engine.v",
    "rtl/nfc_phase_issue.v",
    "rtl/nfc_reg_bridge.v",
    "rtl/nfc_regfile_128x64.v",
    "rtl/nfc_regs.v",
    "rtl/nfc_reset_sync.v",
    "rtl/nfc_scatter.v",
    "rtl/nfc_scrambler.v",
    "rtl/nfc_sram_256x64.v",
    "rtl/nfc_sram_64x28.v",
    "rtl/nfc_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_phy_fast",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_phy_slow",
      "period_ns": 3.0,
      "target_ns": 3.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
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
      "port": "rst_chan_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nfc_tb",
    "files": [
      "tb/nfc_tb_pkg.sv",
      "tb/nfc_tb_nand.sv",
      "tb/nfc_tb_bus_monitor.sv",
      "tb/nfc_tb_codec.sv",
      "tb/nfc_tb_host.sv",
      "tb/nfc_tb_reg_driver.sv",
      "tb/nfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=compat",
      "+test=rate_switch",
      "+test=reset_core",
      "+test=reset_chan",
      "+test=reset_reg",
      "+test=errors",
      "+test=full_slots",
      "+test=backpressure",
      "+test=order",
      "+test=collisions",
      "+test=reset_all"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nfc_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/full_rate.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bus_fill_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
