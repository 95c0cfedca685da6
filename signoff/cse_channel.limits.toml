# cse_channel: one channel's partition, hardened and placed four times

kind  = "block"
kit   = "ihp-sg13g2"
cells = 60000                      # twice the planned 30,000 placed cells

[limits]
ir_drop_pct = 2.0                  # 2.0% here plus 1.0% at the top keeps each rail within 3%

[routing]
top_layer        = "Metal5"        # TopMetal1 and TopMetal2 carry power only
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the top's grid

[timing]
max_delay_ns = 6.0                 # crossings and asynchronous inputs, within one main-clock period

# Functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 6.45              # 155 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 25.0              # 40 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.2]

# Scan shift mode
[[timing.clock]]
name           = ["clk", "ring_clk"]
modes          = ["shift"]
period_ns      = 40.0              # 25 MHz shift
uncertainty_ns = [0.05, 0.2]

# Sustained sample rate, the shortest dfe_valid interval processed with no overrun and no lost report
[[goal]]
figure = "bench_sample_interval_cycles"
max    = 40                        # 3.84 Msps at 155 MHz

# Outline fixed at RTL freeze: 2,355.84 x 567.00 um, from 62% utilization
[[goal]]
figure = "die_area_um2"
max    = 1335800
