{
  "top": "louvar_cpr",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cpr_axi.sv",
    "rtl/cpr_adder_tree.sv",
    "rtl/cpr_block_sum.sv",
    "rtl/cpr_config.sv",
    "rtl/cpr_booth_code.sv",
    "rtl/cpr_booth_rows.sv",
    "rtl/cpr_cordic.sv",
    "rtl/cpr_delay_line.sv",
    "rtl/cpr_derotator.sv",
    "rtl/cpr_exchange.sv",
    "rtl/cpr_feeder.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_quadrant.sv",
    "rtl/cpr_revision.sv",
    "rtl/cpr_sine_table.sv",
    "rtl/cpr_slip.sv",
    "rtl/cpr_tile.sv",
    "rtl/cpr_unwrap.sv",
    "rtl/cpr_window.sv",
    "rtl/cpr_wrap_register.sv",
    "rtl/louvar_cpr.sv",
    "rtl/sram_2p_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "louvar_cpr_tb",
    "files": [
      "sim/fakeregfile_64x64.sv",
      "tb/cpr_axi_master.sv",
      "tb/louvar_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=qpsk_zero",
      "+test=qam_zero",
      "+test=slips",
      "+test=offset",
      "+test=gaps",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=fullscale",
      "+test=axi"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cpr_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "sim/fakeregfile_64x64.sv"
    },
    {
      "name": "cpr_tile",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/louvar_cpr.func.sdc",
      "constraints/louvar_cpr.shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
