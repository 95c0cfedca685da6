# ocalyn_cse: four-channel cell search and SSS detection, top level

kind  = "block"
kit   = "ihp-sg13g2"
cells = 36000                      # twice the planned 18,000 placed cells of the top's own logic

[limits]
ir_drop_pct = 1.0                  # 1.0% here plus 2.0% in a partition keeps each rail within 3%

[routing]
top_layer        = "Metal5"        # TopMetal1 and TopMetal2 carry power only
top_supply_layer = "TopMetal2"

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

# DFE ports: unregistered on the DFE side, data valid for one cycle
[[timing.port]]
name      = ["dfe0_*", "dfe1_*", "dfe2_*", "dfe3_*"]
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

# Report stream
[[timing.port]]
name      = "rpt_*"
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Configuration ring, on ring_clk
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every other port in functional mode, drivers and loads of all ports
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

# Scan shift mode, every port against the 40 ns shift clocks
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# PSS report latency, from a sample's cycle at a DFE port to its report's beat, rpt_tready high
[[goal]]
figure = "bench_pss_latency_cycles"
max    = 52

# SSS engine throughput, cycles between successive SSS reports while candidates wait
[[goal]]
figure = "bench_sss_cycles"
max    = 2600

# Outline fixed at RTL freeze: 2,936.64 x 2,351.16 um, under 7 mm2, aspect 1.25
[[goal]]
figure = "die_area_um2"
max    = 6904600
