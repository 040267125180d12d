{
  "top": "rbp_top",
  "files": [
    "rtl/rbp_top.v",
    "rtl/rbp_cfg_decoder.v",
    "rtl/rbp_tbus_slice.v",
    "rtl/rbp_drop_counters.v",
    "rtl/rbp_tap.v",
    "rtl/rbp_bist_ctrl.v",
    "rtl/rbp_sync.v",
    "rtl/rbp_port.v",
    "rtl/rbp_ingress.v",
    "rtl/rbp_ig_queue.v",
    "rtl/rbp_egress.v",
    "rtl/rbp_eg_adjacency.v",
    "rtl/rbp_eg_shifter.v",
    "rtl/rbp_tbus_node.v",
    "rtl/rbp_mbist.v",
    "rtl/rbp_sram_256x64.v",
    "rtl/rbp_sram_256x128.v",
    "rtl/rbp_clock_gate.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "jtag_tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "jtag_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rbp_top_tb",
    "files": ["tb/rbp_model.sv", "tb/rbp_top_tb.sv"],
    "inc": ["rtl"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +sram_idle_clock_check",
      "+test=ingress +sram_idle_clock_check",
      "+test=egress +sram_idle_clock_check",
      "+test=traffic +sram_idle_clock_check",
      "+test=config +sram_idle_clock_check",
      "+test=counters +sram_idle_clock_check",
      "+test=rewrite +sram_idle_clock_check",
      "+test=reset +sram_idle_clock_check",
      "+test=reset +no_tck +sram_idle_clock_check",
      "+test=bist,bist_reopen +sram_idle_clock_check",
      "+test=bist_fault,bist_wait +sram_fault=u_port3.u_way1 +sram_idle_clock_check",
      "+test=tap_reset,bist_stop +sram_idle_clock_check"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rbp_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "rbp_port"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["flow/sdc/rbp_top_func.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
