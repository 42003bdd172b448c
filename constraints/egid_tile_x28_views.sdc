# egid_tile_x28 constraints for the timing views: those of the 1.x tile
# (constraints for the timing views) at the grade's period.
create_clock -name clk -period 891 [get_ports clk]
