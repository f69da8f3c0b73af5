{
  "top": "levanzo_e2ec",
  "files": [
    "rtl/e2ec_pkg.sv",
    "rtl/e2ec_sync.sv",
    "rtl/e2ec_reset_sync.sv",
    "rtl/e2ec_clock_gate.sv",
    "rtl/e2ec_sram_256x32.sv",
    "rtl/e2ec_hdr_decode.sv",
    "rtl/e2ec_crc32.sv",
    "rtl/e2ec_port.sv",
    "rtl/e2ec_route_check.sv",
    "rtl/e2ec_bank_sched.sv",
    "rtl/e2ec_seq_bank.sv",
    "rtl/e2ec_err_log.sv",
    "rtl/e2ec_regs.sv",
    "rtl/e2ec_reg_port.sv",
    "rtl/levanzo_e2ec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "levanzo_e2ec_tb",
    "files": [
      "model/e2ec_model_pkg.sv",
      "tb/e2ec_bench_pkg.sv",
      "tb/levanzo_e2ec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=banks",
      "+test=sweeper",
      "+test=sequence",
      "+test=errors",
      "+test=framing",
      "+test=credit",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/e2ec_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
