{
  "top": "cse_channel",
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
    "rtl/cse_channel.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.45, "target_ns": 6.45},
    {"port": "ring_clk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "cse_channel_tb",
            "files": ["tb/ring_master.sv", "tb/case_loader.sv", "tb/cse_channel_tb.sv"],
            "inc": [], "data": ["tests/cases"], "seconds": 40, "timescale": "1ns/1ps",
            "plusargs": ["+test=basic", "+test=cosited", "+test=offset", "+test=burst", "+test=noise",
                         "+test=windows", "+test=edges", "+test=interval", "+test=fetch",
                         "+test=resets +verilator+rand+reset+2 +verilator+seed+7"]},
  "spec": "doc/spec.rst",
  "model": "model/partition.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/cse_channel_func.sdc"]},
  "goal": {"figure": "bench_sample_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
