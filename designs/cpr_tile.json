{
  "top": "cpr_tile",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/cpr_adder_tree.sv",
    "rtl/cpr_block_sum.sv",
    "rtl/cpr_booth_code.sv",
    "rtl/cpr_booth_rows.sv",
    "rtl/cpr_cordic.sv",
    "rtl/cpr_derotator.sv",
    "rtl/cpr_exchange.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_sine_table.sv",
    "rtl/cpr_tile.sv",
    "rtl/cpr_unwrap.sv",
    "rtl/cpr_window.sv"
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
  "bench": {
    "top": "louvar_cpr_tb",
    "files": [
      "rtl/clock_divider.sv",
      "rtl/clock_mux.sv",
      "rtl/cpr_axi.sv",
      "rtl/cpr_config.sv",
      "rtl/cpr_delay_line.sv",
      "rtl/cpr_feeder.sv",
      "rtl/cpr_quadrant.sv",
      "rtl/cpr_slip.sv",
      "rtl/cpr_wrap_register.sv",
      "rtl/louvar_cpr.sv",
      "rtl/sram_2p_64x64.sv",
      "sim/fakeregfile_64x64.sv",
      "tb/cpr_axi_master.sv",
      "tb/louvar_cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile[0]",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cpr_tile.func.sdc",
      "constraints/cpr_tile.shift.sdc"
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
