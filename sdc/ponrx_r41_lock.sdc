# Release 4.1 lock sample, functional mode
# rx_lock is sampled on rx_clk's falling edge, and the sample gates the
# elastic buffer's write enable. A fall up to 2 ns after an rx_clk edge at
# the pins must reach the sample before the falling edge, so that the next
# rising edge writes nothing, as the lane's cut timing in the specification
# gives.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports {rx_lock[*]}] \
    -to [get_pins -hierarchical *lock_sample*/D]
