kind = "block"
kit = "ihp-sg13g2"
# planned size: twice the 31,000-instance estimate
cells = 62000

[limits]
ir_drop_pct = 3.0

# signals on Metal1 to Metal5; grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks, 3% setup and 50 ps hold uncertainty
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# scan capture, where a configuration times it: one scan_clk pulse with
# scan_en low, every domain on scan_clk
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]
optional = true

# lanes, timed from rx_clk at the pin
[[timing.port]]
name = "rx_code*"
modes = ["func"]
input_ns = [0.0, 3.2]
against = "pin"

# stream, REPORT, time base and AHB-Lite
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "mpcp_time*"
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# stream drain with all ports backlogged
[[goal]]
figure = "bench_drain_beats_per_cycle"
min = 1.0

# outline fixed at RTL freeze: die 3021.12 x 1024.38 um, 52% utilization
# of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 3095000
