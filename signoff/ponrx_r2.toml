# Release 2.0: release 1.2's design placed and routed again, with balanced
# scan chains, lockup latches and spare cells. The sources and the
# synthesized netlist are release 1.1's, the constraints release 1.2's.
include = ["signoff/ponrx.limits.toml", "signoff/ponrx_block.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/ponrx.v"
def = "build/r2/eco/ponrx.def"
gds = "build/r2/gds/ponrx.gds"

# capture mode
# One scan_clk pulse with scan_en low. Every domain takes scan_clk, so the
# paths between domains are timed as paths of one clock.
[[mode]]
name = "capture"
sdc = ["sdc/ponrx_capture.sdc"]

# The tester's budgets of shift mode, counted from scan_clk's mean arrival.
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# benches
# Release 1.1's benches, from its patched testbench.
[[extra_bench]]
top = "ponrx_tb"
files = ["build/eco1/tree/tb/ponrx_tb_pkg.sv", "build/eco1/tree/tb/ponrx_lane_driver.sv",
         "build/eco1/tree/tb/ponrx_ahb_master.sv", "build/eco1/tree/tb/ponrx_model.sv",
         "build/eco1/tree/tb/ponrx_tb.sv"]
plusargs = ["+test=reset_all +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
            "+test=reset_all +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
            "+test=lock_held"]

# lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup0", "scan_lockup1", "scan_lockup2", "scan_lockup3", "scan_lockup4"]
reason = "lockup latch where a scan chain passes from core_clk into a lane or hclk, open while the launching clock is low; it feeds only the next flop's scan input"

# frozen
# The chip has placed its wiring around release 1.2's block, so the ports,
# pin shapes, pin order and outline stay as they are. Everything inside is
# placed anew.
[frozen]
start = "build/eco2/eco/ponrx.def"
keep = ["ports", "pins", "pin_order", "outline"]

# The capture mode keeps the 0.03 ns of hold at the fast corner that the
# flow keeps for the difference between its timing and sign-off's.
[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.03
