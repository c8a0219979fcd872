# Spares that release 2.1 wires in: instance, lane, use
# The same table as spare_cells in rewire.tcl, which the layout script uses.
spare_g000_mux2_0    lane0 state_and
spare_g000_nand3b_0  lane0 decode_mark
spare_g000_inv_0     lane0 sigdet_low
spare_g000_or2_0     lane0 output_mark
spare_g006_and2_0    lane1 state_and
spare_g007_mux2_0    lane1 decode_mark
spare_g007_inv_0     lane1 sigdet_low
spare_g007_or2_0     lane1 output_mark
spare_g014_and2_0    lane2 state_and
spare_g014_nand3b_0  lane2 decode_mark
spare_g014_inv_0     lane2 sigdet_low
spare_g014_or2_0     lane2 output_mark
spare_g017_and2_0    lane3 state_and
spare_g017_nand3b_0  lane3 decode_mark
spare_g017_inv_0     lane3 sigdet_low
spare_g017_or2_0     lane3 output_mark
