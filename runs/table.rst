Runs
====

Each row is one run of a level's flow, and its record carries the run's
name. Slack, TNS and hold are in ps at SS (0.63 V, 100 C), and area is the
standard-cell area in um2. Overflow and DRC count stay empty until a run
reaches routing. WNS is the functional mode's, the worst over every path
group, which in that mode is always the ``clk`` group. A route row gives the
routed and extracted layout after the repair stage that follows routing.

========================  ====================  ==========  ======  =====  =====  ========  ===  ======
run                       level                 stage       WNS     TNS    hold   overflow  DRC  area
========================  ====================  ==========  ======  =====  =====  ========  ===  ======
tile_first_synthesis      egid_tile             synthesis   -69.4   -791                         3266.8
tile_first_placement      egid_tile             placement   +27.1   0      -11.0                 3750.7
tile_first_route          egid_tile             clock tree  +32.4   0      +26.1                 4064.6
tile_first_route          egid_tile             groute      +31.6   0      +27.5  2              4102.9
tile_first_route          egid_tile             route       +37.4   0      +28.7  0         0    4102.9
tile_first_route          egid_tile             sign-off    +43.0   0      +30.3            0    4103.0
egid_first_synthesis      egid                  synthesis   +19.3   0                            1297.8
egid_first_placement      egid                  placement   -44.0   -79    +15.3                 2028.1
egid_first_route          egid                  clock tree  +2.2    0      +18.3                 2398.9
egid_first_route          egid                  groute      -37.2   -87    +27.0  574            2529.8
egid_first_route          egid                  route       +10.2   0      +27.2  0         0    2761.9
egid_second_route         egid                  route       +6.8    0      +24.4  0         0    2789.6
egid_second_route         egid                  sign-off    +87.5   0      +29.2            0    2815.3
merged_flow               egid_tile             route       +36.9   0      +29.0  0         0    4103.1
merged_flow               egid                  route       +9.6    0      +12.3  0         0    2505.5
clock_insertion           egid_tile             clock tree  +25.5   0      +30.3                 4070.4
clock_insertion           egid_tile             groute      +24.8   0      +28.9  2              4106.2
clock_insertion           egid_tile             route       +30.0   0      +30.4  0         0    4106.2
clock_insertion           egid                  clock tree  +1.7    0      +23.4                 2376.3
clock_insertion           egid                  groute      -105.6  -1898  +15.8  287            2509.0
clock_insertion           egid                  route       +24.7   0      +27.0  0         0    2526.1
signoff_record            egid_tile             sign-off    +38.1   0      +33.2            0    4106.3
signoff_record            egid                  sign-off    +110.6  0      +32.3            0    2552.1
release_1_0               egid_tile             sign-off    +38.1   0      +33.2            0    4106.3
release_1_0               egid                  sign-off    +110.6  0      +32.3            0    2552.1
floor_eco                 egid_floor            route       +23.7   0      +23.9  0         0    2539.4
signoff_record_1_1        egid_floor            sign-off    +110.3  0      +31.5            0    2565.4
release_1_1               egid_tile             sign-off    +38.1   0      +33.2            0    4106.3
release_1_1               egid_floor            sign-off    +110.3  0      +31.5            0    2565.4
tile_x28_first_placement  egid_tile_x28         synthesis   -66.2   -2790                        3359.8
tile_x28_first_placement  egid_tile_x28         placement   +30.1   0      +0.5                  3903.3
tile_x28_first_placement  egid_tile_x28         clock tree  +29.4   0      +38.1                 4070.8
tile_x28_first_placement  egid_tile_x28         groute      +30.5   0      +37.0  0
tile_x28_first_placement  egid_tile_x28         route       +46.5   0      +37.9  0         0    4104.3
tile_x28_signoff          egid_tile_x28         sign-off    +65.1   0      +39.1            0    4104.4
egid_x28_route            egid_x28              placement   +47.0   0      +1.4                  2094.2
egid_x28_route            egid_x28              clock tree  -47.9   -100   +4.2                  2228.5
egid_x28_route            egid_x28              groute      -104.9  -1791  -21.1  0
egid_x28_route            egid_x28              route       +22.5   0      +24.5  0         0    2627.3
egid_x28_route            egid_x28              sign-off    +62.1   0      +45.2            0    2652.9
release_1_2_first         egid_tile             sign-off    +38.1   0      +33.2            0    4106.3
release_1_2_first         egid_tile_x28         sign-off    +65.1   0      +39.1            0    4104.4
release_1_2_first         egid_floor            sign-off    +110.3  0      +31.5            0    2565.4
release_1_2_first         egid_x28              sign-off    +62.1   0      +45.2            0    2652.9
egid_x28_clock_edges      egid_x28              clock tree  -47.9   -100   +3.2                  2228.5
egid_x28_clock_edges      egid_x28              groute      -114.1  -2099  -15.2  0
egid_x28_clock_edges      egid_x28              route       +15.2   0      +6.2   0         0    2447.9
signoff_record_1_2        egid_x28              sign-off    +59.0   0      +43.8            0    2473.5
spares_eco_1_3            egid_tile_x28_spares  route       +46.6   0      +10.1  0         0    4131.8
spares_eco_1_3            egid_x28_spares       route       +15.8   0      +4.6   0         0    2519.2
signoff_record_1_3        egid_tile_x28_spares  sign-off    +66.1   0      +39.1            0    4131.8
signoff_record_1_3        egid_x28_spares       sign-off    +56.0   0      +43.8            0    2519.2
release_1_3               egid_tile             sign-off    +38.1   0      +33.2            0    4106.3
release_1_3               egid_tile_x28         sign-off    +65.1   0      +39.1            0    4104.4
release_1_3               egid_tile_x28_spares  sign-off    +66.1   0      +39.1            0    4131.8
release_1_3               egid_floor            sign-off    +110.3  0      +31.5            0    2565.4
release_1_3               egid_x28              sign-off    +59.0   0      +43.8            0    2473.5
release_1_3               egid_x28_spares       sign-off    +56.0   0      +43.8            0    2519.2
scores_eco_1_4            egid_x28_scores       route       +15.8   0      +4.6   0         0    2519.2
signoff_record_1_4        egid_x28_scores       sign-off    +56.0   0      +43.8            0    2519.2
release_1_4               egid_tile             sign-off    +38.1   0      +33.2            0    4106.3
release_1_4               egid_tile_x28         sign-off    +65.1   0      +39.1            0    4104.4
release_1_4               egid_tile_x28_spares  sign-off    +66.1   0      +39.1            0    4131.8
release_1_4               egid_floor            sign-off    +110.3  0      +31.5            0    2565.4
release_1_4               egid_x28              sign-off    +59.0   0      +43.8            0    2473.5
release_1_4               egid_x28_spares       sign-off    +56.0   0      +43.8            0    2519.2
release_1_4               egid_x28_scores       sign-off    +56.0   0      +43.8            0    2519.2
gated_eco_1_5             egid_x28_gated        route       +16.0   0      +3.4   0         0    2525.3
signoff_record_1_5        egid_x28_gated        sign-off    +58.6   0      +44.8            0    2525.3
timeout_eco_1_6           egid_x28_gated        route       +14.4   0      +5.7   0         0    2525.3
signoff_record_1_6        egid_x28_gated        sign-off    +58.6   0      +44.8            0    2525.3
release_1_6               egid_x28_gated        sign-off    +58.6   0      +44.8            0    2525.3
========================  ====================  ==========  ======  =====  =====  ========  ===  ======
