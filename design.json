{
  "top": "ceq",
  "files": [
    "rtl/ceq_pkg.sv",
    "rtl/ceq_clock_gate.sv",
    "rtl/ceq_reset_sync.sv",
    "rtl/ceq_id_straps.sv",
    "rtl/ceq_mbist_collar.sv",
    "rtl/ceq_sram_256x48.sv",
    "rtl/ceq_sram_1024x64.sv",
    "rtl/ceq_sram_512x64.sv",
    "rtl/ceq_stream_in.sv",
    "rtl/ceq_rs_accumulator.sv",
    "rtl/ceq_estimate_builder.sv",
    "rtl/ceq_history.sv",
    "rtl/ceq_delay_buffer.sv",
    "rtl/ceq_pass_control.sv",
    "rtl/ceq_time_interpolator.sv",
    "rtl/ceq_equalizer.sv",
    "rtl/ceq_combiner.sv",
    "rtl/ceq_stream_out.sv",
    "rtl/ceq_mbist.sv",
    "rtl/ceq_regfile.sv",
    "rtl/ceq_axi_slave.sv",
    "rtl/ceq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_axi",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ceq_tb",
    "files": [
      "tb/ceq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +case=workload",
      "+case=nbiot_group8 +jitter=1 +seed=1 +mbist=test_mode",
      "+case=hop +jitter=1 +seed=2 +mbist=before +fault=0:stuck:255:40:1",
      "+case=settings +jitter=1 +seed=3 +mbist=after +fault=5:transition:1023:63:rise",
      "+case=registers +jitter=1 +seed=4 +mbist=after +fault=6:coupling:470:0:500:20:rise:invert",
      "+case=markers +jitter=1 +seed=5 +mbist=meet +fault=1:stuck:230:15:0",
      "+case=weights +jitter=1 +seed=6 +mbist=before +fault=7:decoder:511:500",
      "+test=reset_core +seed=7 +mbist=reset +fault=4:stuck:1008:31:0",
      "+test=reset_axi +case=hop +jitter=1 +seed=8 +mbist=after +fault=1:stuck:255:47:1,3:stuck:255:47:1",
      "+test=reset_both +seed=9 +mbist=after +fault=2:transition:220:45:rise",
      "+test=reset_sweep +seed=10 +mbist=after +fault=6:stuck:511:63:1,7:stuck:511:63:1",
      "+test=reset_axi +case=settings +seed=11 +mbist=after +fault=4:decoder:1020:1023,5:coupling:1010:40:1015:2:fall:1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ceq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/ceq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_re_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}