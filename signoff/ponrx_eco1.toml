# Release 1.1: the underflow-slip and aligner changes as an ECO on the
# routed 1.0 layout
include = ["signoff/ponrx.limits.toml", "signoff/ponrx_block.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/ponrx.v"
def = "build/eco1/eco/ponrx.def"
gds = "build/eco1/gds/ponrx.gds"

# benches
# As for release 1.0, from the patched testbench, and the run with rx_lock
# held high through the guard times. The design description's twelve runs,
# the most that the bench check takes, are release 1.0's, so that run is an
# extra one here, for coverage and mutants, and make eco1-bench requires it
# to fail on 1.0 and pass on 1.1.
[[extra_bench]]
top = "ponrx_tb"
files = ["build/eco1/tree/tb/ponrx_tb_pkg.sv", "build/eco1/tree/tb/ponrx_lane_driver.sv",
         "build/eco1/tree/tb/ponrx_ahb_master.sv", "build/eco1/tree/tb/ponrx_model.sv",
         "build/eco1/tree/tb/ponrx_tb.sv"]
plusargs = ["+test=reset_all +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
            "+test=reset_all +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
            "+test=lock_held"]

# frozen
# Everything that the chip has already placed around the block, and every
# start cell, stays as release 1.0 routed it. Fill cells are not counted as
# placed cells, so the ones that give way to the new gates need no entry.
[frozen]
start = "build/eco/ponrx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The change's own size: a NAND2 and an AND2 at rd_slip and a NAND3B at the
# aligner's comma net, in each of the four lanes. Fill cells are not
# counted, so the ones that give way and the ones that close the sites left
# over need no room here.
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

# Nine nets a lane. At rd_slip, its old D net, the code error bit's net and
# the empty net gain a pin, and two nets are new. At the aligner, the comma
# net, sigdet_sync and sigdet_age[1] gain a pin, and one net is new. The
# router may also move a neighbour's wire where a new pin needs the track,
# so half as many again are allowed.
[[goal]]
figure = "nets_rerouted"
max = 54
