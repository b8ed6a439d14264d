{
  "top": "flcs_chip",
  "files": [
    "rtl/common/flcs_clkmux.sv",
    "rtl/common/flcs_icg.sv",
    "rtl/common/flcs_sram_1p256x64.sv",
    "rtl/common/flcs_sram_1p512x32.sv",
    "rtl/common/flcs_sram_1p512x64.sv",
    "rtl/common/flcs_sram_2p512x32.sv",
    "rtl/common/flcs_sync.sv",
    "rtl/clkrst/flcs_clkrst.sv",
    "rtl/intake/flcs_intake.sv",
    "rtl/photon/flcs_photon.sv",
    "rtl/update/flcs_update_acc.sv",
    "rtl/update/flcs_update_core.sv",
    "rtl/update/flcs_update_lane.sv",
    "rtl/update/flcs_update_mul.sv",
    "rtl/update/flcs_update_round.sv",
    "rtl/update/flcs_update_seed.sv",
    "rtl/update/flcs_update_setup.sv",
    "rtl/update/flcs_update.sv",
    "rtl/corr/flcs_corr_mac.sv",
    "rtl/corr/flcs_corr_mul.sv",
    "rtl/corr/flcs_corr_queue.sv",
    "rtl/corr/flcs_corr_sched.sv",
    "rtl/corr/flcs_corr.sv",
    "rtl/host/flcs_clear_seq.sv",
    "rtl/host/flcs_pin_hold.sv",
    "rtl/host/flcs_spi.sv",
    "rtl/host/flcs_regs.sv",
    "rtl/mbist/flcs_mbist.sv",
    "rtl/chip/flcs_core.sv",
    "rtl/chip/flcs_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "fe_clk",   "period_ns": 20.0,  "target_ns": 20.0},
    {"port": "spi_sck",  "period_ns": 50.0,  "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "flcs_tb",
    "files": [
      "tb/flcs_tb_pkg.sv",
      "tb/flcs_tb_fe.sv",
      "tb/flcs_tb_spi.sv",
      "tb/flcs_tb_mon.sv",
      "tb/flcs_tb_ref.sv",
      "tb/flcs_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases/bench"],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=resets",
      "+test=spi",
      "+test=collide",
      "+test=update",
      "+test=overflow",
      "+test=bist",
      "+test=multitau",
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/flcs_model",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["sdc/flcs_func.sdc"]},
  "goal": {"figure": "bench_bin_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
