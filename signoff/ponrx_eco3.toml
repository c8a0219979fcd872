# Release 2.1: release 2.0's routed layout with the lane's signal-detect
# rule changed in metal and via layers alone, on spare gates. The sources
# are release 1.1's with the 2.1 patches, and files.synth is their
# synthesis; the constraints and modes are release 2.0's.
include = ["signoff/ponrx.limits.toml", "signoff/ponrx_block.toml"]
design = "build/eco3/design.json"

[files]
synth = "build/eco3/synth/ponrx.v"
def = "build/eco3/eco/ponrx.def"
gds = "build/eco3/gds/ponrx.gds"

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
# Release 2.1's patched testbench: lock_held with its late ends' dark times
# checked, and with a valid stream at a false offset across those falls.
[[extra_bench]]
top = "ponrx_tb"
files = ["build/eco3/tree/tb/ponrx_tb_pkg.sv", "build/eco3/tree/tb/ponrx_lane_driver.sv",
         "build/eco3/tree/tb/ponrx_ahb_master.sv", "build/eco3/tree/tb/ponrx_model.sv",
         "build/eco3/tree/tb/ponrx_tb.sv"]
plusargs = ["+test=reset_all +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
            "+test=reset_all +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
            "+test=lock_held", "+test=lock_held +false_offset"]

# lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup0", "scan_lockup1", "scan_lockup2", "scan_lockup3", "scan_lockup4"]
reason = "lockup latch where a scan chain passes from core_clk into a lane or hclk, open while the launching clock is low; it feeds only the next flop's scan input"

# frozen
# A metal-only fix: every cell stays where release 2.0 placed it, fill
# included, and so do the clock tree, ports, pins and outline.
[frozen]
start = "build/r2/eco/ponrx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_moved"
max = 0
# The 43 nets that the plan names: in each lane three cut nets, the
# synchronizer net and four new nets, and the eleven tie nets that lose
# spare inputs.
[[goal]]
figure = "nets_rerouted"
max = 43

# The capture mode keeps the 0.03 ns of hold at the fast corner that the
# flow keeps for the difference between its timing and sign-off's.
[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.03
