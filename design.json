{
  "top": "dfdiv",
  "files": [
    "rtl/dfdiv_clock_gate.sv",
    "rtl/dfdiv_sync.sv",
    "rtl/dfdiv_reset_sync.sv",
    "rtl/dfdiv_sram.sv",
    "rtl/dfdiv_regport.sv",
    "rtl/dfdiv_regbank.sv",
    "rtl/dfdiv_seed.sv",
    "rtl/dfdiv_unpack.sv",
    "rtl/dfdiv_mul.sv",
    "rtl/dfdiv_round.sv",
    "rtl/dfdiv_pack.sv",
    "rtl/dfdiv_sequencer.sv",
    "rtl/dfdiv.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.851, "target_ns": 0.851},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dfdiv_tb",
    "files": ["tb/dfdiv_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=specials,parity +reg_period_ns=2",
      "+test=random,kill,workload +reg_period_ns=2",
      "+test=core_reset +reg_period_ns=2",
      "+test=registers,reg_reset",
      "+test=test_mode",
      "+test=test_mode +reg_period_ns=0.851",
      "+test=reset_overlap +reg_period_ns=0.851 +overlap_step_ps=1810",
      "+test=reset_overlap +reg_period_ns=0.3 +overlap_leads=6 +overlap_step_ps=1610"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dfdiv_model.py",
  "macros": ["fakeram7_64x21"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dfdiv_func.sdc"]},
  "goal": {"figure": "bench_max_div128_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["L.-K. Wang and M. J. Schulte, A Decimal Floating-Point Divider Using Newton-Raphson Iteration, J. VLSI Signal Processing 49, 2007"]}
}
