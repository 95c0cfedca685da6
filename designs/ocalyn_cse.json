{
  "top": "ocalyn_cse",
  "files": [
    "rtl/cse_reset_sync.v",
    "rtl/cse_sync.v",
    "rtl/cse_ring_node.v",
    "rtl/cse_dfe_port.v",
    "rtl/cse_agc.v",
    "rtl/cse_clock_gate.v",
    "rtl/cse_delay_line.v",
    "rtl/cse_corr_ctrl.v",
    "rtl/cse_pss_rom.v",
    "rtl/cse_corr_tree.v",
    "rtl/cse_corr_lane.v",
    "rtl/cse_energy.v",
    "rtl/cse_window.v",
    "rtl/cse_peak.v",
    "rtl/cse_sram_256x32.v",
    "rtl/cse_history.v",
    "rtl/cse_queue.v",
    "rtl/cse_channel.v",
    "rtl/cse_chan_if.v",
    "rtl/cse_sss_sched.v",
    "rtl/cse_fetch.v",
    "rtl/cse_tone_mem.v",
    "rtl/cse_derotate_rom.v",
    "rtl/cse_derotate.v",
    "rtl/cse_estimate.v",
    "rtl/cse_fft.v",
    "rtl/cse_equalizer.v",
    "rtl/cse_sss_lane.v",
    "rtl/cse_sss_max.v",
    "rtl/cse_report.v",
    "rtl/ocalyn_cse.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.45, "target_ns": 6.45},
    {"port": "ring_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "ocalyn_cse_tb",
            "files": ["tb/ring_master.sv", "tb/axis_monitor.sv", "tb/case_loader.sv", "tb/ocalyn_cse_tb.sv"],
            "inc": [], "data": ["tests/cases"], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=basic", "+test=cosited", "+test=offset", "+test=burst", "+test=windows",
                         "+test=clamp", "+test=dense", "+test=enables",
                         "+test=workload", "+test=stalls", "+test=long_stalls",
                         "+test=resets +verilator+rand+reset+2 +verilator+seed+11"]},
  "spec": "doc/spec.rst",
  "model": "model/top.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "cse_channel"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/ocalyn_cse_func.sdc"]},
  "goal": {"figure": "bench_pss_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
