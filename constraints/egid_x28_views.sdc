# egid_x28 constraints for the timing views

# As for the 1.x top, the views carry only the top's own delays, tiles and
# memories included, and scan_en and test_mode stay free, so that the views
# also time the scan paths that the shift mode uses.
create_clock -name clk -period 891 [get_ports clk]
