{
  "top": "zsw",
  "files": [
    "rtl/zsw_pkg.sv",
    "rtl/zsw_sync.sv",
    "rtl/zsw_clock_gate.sv",
    "rtl/zsw_frontend.sv",
    "rtl/zsw_history.sv",
    "rtl/zsw_window.sv",
    "rtl/zsw_packer.sv",
    "rtl/zsw_timestamp.sv",
    "rtl/zsw_crossbar.sv",
    "rtl/zsw_bank.sv",
    "rtl/zsw_bank_claim.sv",
    "rtl/zsw_segment_pool.sv",
    "rtl/zsw_time_range.sv",
    "rtl/zsw_trigger_match.sv",
    "rtl/zsw_segment_manager.sv",
    "rtl/zsw_readout.sv",
    "rtl/zsw_registers.sv",
    "rtl/zsw_ahb.sv",
    "rtl/zsw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zsw_tb",
    "files": [
      "model/zsw_model.sv",
      "tb/zsw_scoreboard.sv",
      "tb/zsw_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=registers +seed=2 +hclk_ns=7.3",
      "+test=resets +seed=3",
      "+test=windows +seed=4",
      "+test=banks +seed=5",
      "+test=acks +seed=6",
      "+test=drains +seed=11",
      "+test=stalls +seed=7",
      "+test=gaps +seed=8",
      "+test=trigger +seed=9",
      "+test=config +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zsw_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/zsw/setup.tcl",
    "sdc": [
      "constraints/zsw_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
