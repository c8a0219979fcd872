# Release 1.2: the scan capture mode, timed in every corner and balanced by
# an ECO on the routed 1.1 layout. The sources are release 1.1's.
include = ["signoff/ponrx.limits.toml", "signoff/ponrx_block.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/ponrx.v"
def = "build/eco2/eco/ponrx.def"
gds = "build/eco2/gds/ponrx.gds"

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

# frozen
# Everything that the chip has placed around the block, every start cell
# and the logic stay as release 1.1 routed them. Fill cells are not counted
# as placed cells, so the one that gives way to the buffer needs no entry.
[frozen]
start = "build/eco1/eco/ponrx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
# The buffer on scan_clk's branch into lane 3's mux is not counted as a
# clock-tree change (run eco-2), so nothing is excepted.


# The change's own size: one buffer on one branch.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The leaf net loses the mux pin and gains the buffer, and the buffer's
# output net is new. The router may move a neighbour's wire where the new
# pins need a track, so as many again are allowed.
[[goal]]
figure = "nets_rerouted"
max = 4

# The capture mode keeps the 0.03 ns of hold at the fast corner that the
# flow keeps for the difference between its timing and sign-off's.
[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.03
