# Release 4.1: the 4.1 sources, with the lane's write enable mended at a
# lock loss and the arrival timestamp centred on the whole launch window,
# placed and routed in release 4.0's outline with its pins and modes. The
# testbench is release 3.0's, unchanged.
include = ["signoff/ponrx.limits.toml", "signoff/ponrx_r41_block.toml"]
design = "build/r41/design.json"

[files]
synth = "build/r41/synth/ponrx.v"
def = "build/r41/eco/ponrx.def"
gds = "build/r41/gds/ponrx.gds"

# capture mode
# One scan_clk pulse with scan_en low. Every domain takes scan_clk, so the
# paths between domains are timed as paths of one clock.
[[mode]]
name = "capture"
sdc = ["sdc/ponrx_capture.sdc", "sdc/ponrx_r4_clock_transition.sdc"]

# The tester's budgets of shift mode, counted from scan_clk's mean arrival.
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# benches
# Release 3.0's benches, unchanged: release 2.1's testbench, lock_held with
# its late ends' dark times checked, and with a valid stream at a false
# offset across those falls.
[[extra_bench]]
top = "ponrx_tb"
files = ["build/r41/tree/tb/ponrx_tb_pkg.sv", "build/r41/tree/tb/ponrx_lane_driver.sv",
         "build/r41/tree/tb/ponrx_ahb_master.sv", "build/r41/tree/tb/ponrx_model.sv",
         "build/r41/tree/tb/ponrx_tb.sv"]
plusargs = ["+test=reset_all +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
            "+test=reset_all +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
            "+test=lock_held", "+test=lock_held +false_offset"]

# Release 3.0's close bench: a close still waiting at its port's next
# frame start, with every frame and counter checked at the ports.
[[extra_bench]]
top = "ponrx_close_tb"
files = ["build/r41/tree/tb/ponrx_tb_pkg.sv", "build/r41/tree/tb/ponrx_lane_driver.sv",
         "build/r41/tree/tb/ponrx_ahb_master.sv", "build/r41/tree/tb/ponrx_model.sv",
         "tests/r3/ponrx_close_tb.sv"]
plusargs = [""]

# lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup0", "scan_lockup1", "scan_lockup2", "scan_lockup3", "scan_lockup4"]
reason = "lockup latch where a scan chain passes from core_clk into a lane or hclk, open while the launching clock is low; it feeds only the next flop's scan input"

# frozen
# Release 4.0's slot: the same ports, pin shapes, pin order and outline.
[frozen]
start = "build/r4/eco/ponrx.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "die_area_um2"
max = 2720000

# Release 4.0's power goal (52.49 mW in run signoff-8)
[[goal]]
figure = "power_mw"
max = 53.3

# The capture mode keeps the 0.03 ns of hold at the fast corner that the
# flow keeps for the difference between its timing and sign-off's.
[[goal]]
figure = "hold_slack_capture_fast_1p32V_m40C_ns"
min = 0.03
