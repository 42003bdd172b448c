# egid_tile_x28 constraints for the timing views

# As for the 1.x tile, the views carry only the tile's own delays, with no
# driving cell on clk, which would be counted into every arc.
create_clock -name clk -period 891 [get_ports clk]
