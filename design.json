{
  "top": "kokum_cp",
  "files": [
    "rtl/kokum_cp.v",
    "rtl/kokum_core.v",
    "rtl/single_receiver.v",
    "rtl/async_fifo.v",
    "rtl/calibration.v",
    "rtl/reorder_queue.v",
    "rtl/time_merge.v",
    "rtl/window_former.v",
    "rtl/window_loader.v",
    "rtl/scoring_array.v",
    "rtl/scoring_lane.v",
    "rtl/policy_unit.v",
    "rtl/record_builder.v",
    "rtl/pair_transmitter.v",
    "rtl/sys_reset_control.v",
    "rtl/config_regs.v",
    "rtl/mbist_engine.v",
    "rtl/mbist_stage.v",
    "rtl/sram_256x64.v",
    "rtl/sram_256x32.v",
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "clk_sys", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "kokum_cp_tb",
    "files": ["tb/kokum_model.sv", "tb/kokum_cp_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=policies",
      "+test=reorder",
      "+test=reset_hard",
      "+test=reset_core",
      "+test=reset_sys",
      "+test=framing",
      "+test=config",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_table +sram_fault_bit=13 +mbist_fail=1",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/kokum_model.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
