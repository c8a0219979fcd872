include = ["signoff/ponrx.limits.toml", "signoff/ponrx_block.toml"]
design = "design.json"

[files]
synth = "build/synth/ponrx.v"
def = "build/eco/ponrx.def"
gds = "build/gds/ponrx.gds"

# benches
# The joint reset run again, from random register, memory and variable
# values, so that the resets at their minimum lengths start from an
# unknown state.
[[extra_bench]]
top = "ponrx_tb"
files = ["tb/ponrx_tb_pkg.sv", "tb/ponrx_lane_driver.sv", "tb/ponrx_ahb_master.sv", "tb/ponrx_model.sv", "tb/ponrx_tb.sv"]
plusargs = ["+test=reset_all +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
            "+test=reset_all +seed=3 +verilator+rand+reset+2 +verilator+seed+3"]
