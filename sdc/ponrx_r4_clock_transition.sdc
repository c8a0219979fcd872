# Clock transition limit of release 4.0, read after each mode's constraints

# Sign-off holds every clock pin to 150 ps at the typical corner. The kit's
# clock buffers, gates and muxes switch 1.53 to 1.55 times slower at the
# slow corner into the same load, so 150 ps at typical is about 231 ps at
# slow. The limit is set at 220 ps to leave room for the wires' share of
# the slew, and holds at every corner.
set_max_transition -clock_path 0.220 [all_clocks]
