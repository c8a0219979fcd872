# Release 3.0: release 2.1's design with clock gates added, placed and
# routed again. The sources are release 2.1's with the 3.0 patch, and
# files.synth is their synthesis; the constraints and modes are release
# 2.0's.
include = ["signoff/ponrx.limits.toml", "signoff/ponrx_block.toml"]
design = "build/r3/design.json"

[files]
synth = "build/r3/synth/ponrx.v"
def = "build/r3/eco/ponrx.def"
gds = "build/r3/gds/ponrx.gds"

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
# Release 2.1's testbench, unchanged: lock_held with its late ends' dark
# times checked, and with a valid stream at a false offset across those
# falls.
[[extra_bench]]
top = "ponrx_tb"
files = ["build/r3/tree/tb/ponrx_tb_pkg.sv", "build/r3/tree/tb/ponrx_lane_driver.sv",
         "build/r3/tree/tb/ponrx_ahb_master.sv", "build/r3/tree/tb/ponrx_model.sv",
         "build/r3/tree/tb/ponrx_tb.sv"]
plusargs = ["+test=reset_all +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
            "+test=reset_all +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
            "+test=lock_held", "+test=lock_held +false_offset"]

# Release 3.0's close bench: a close still waiting at its port's next
# frame start, with every frame and counter checked at the ports.
[[extra_bench]]
top = "ponrx_close_tb"
files = ["build/r3/tree/tb/ponrx_tb_pkg.sv", "build/r3/tree/tb/ponrx_lane_driver.sv",
         "build/r3/tree/tb/ponrx_ahb_master.sv", "build/r3/tree/tb/ponrx_model.sv",
         "tests/r3/ponrx_close_tb.sv"]
plusargs = [""]

# lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup0", "scan_lockup1", "scan_lockup2", "scan_lockup3", "scan_lockup4"]
reason = "lockup latch where a scan chain passes from core_clk into a lane or hclk, open while the launching clock is low; it feeds only the next flop's scan input"

# frozen
# A new layout for the same chip slot: the ports, their pins and order, and
# the outline stay as in release 2.1.
[frozen]
start = "build/eco3/eco/ponrx.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "power_mw"
max = 59.9

# The capture mode keeps the 0.03 ns of hold at the fast corner that the
# flow keeps for the difference between its timing and sign-off's.
[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.03
