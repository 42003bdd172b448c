Runs
====

Each row is one run of a level's flow, and its record carries the run's
name. Slack, TNS and hold are in ps at SS (0.63 V, 100 C), and area is the
standard-cell area in um2. Overflow and DRC count stay empty until a run
reaches routing.

=====================  ==========  ======  ====  =====  ========  ===  ======
run                    stage       WNS     TNS   hold   overflow  DRC  area
=====================  ==========  ======  ====  =====  ========  ===  ======
tile_first_synthesis   synthesis   -69.4   -791                        3266.8
tile_first_placement   placement   +27.1   0     -11.0                 3750.7
tile_first_route       clock tree  +32.4   0     +26.1                 4064.6
tile_first_route       groute      +31.6   0     +27.5  2              4102.9
tile_first_route       route       +37.4   0     +28.7  0         0    4102.9
tile_first_route       sign-off    +43.0   0     +30.3            0    4103.0
egid_first_synthesis   synthesis   +19.3   0                           1297.8
egid_first_placement   placement   -44.0   -79   +15.3                 2028.1
egid_first_route       clock tree  +2.2    0     +18.3                 2398.9
egid_first_route       groute      -37.2   -87   +27.0  574            2529.8
egid_first_route       route       +10.2   0     +27.2  0         0    2761.9
egid_second_route      route       +6.8    0     +24.4  0         0    2789.6
egid_second_route      sign-off    +87.5   0     +29.2            0    2815.3
=====================  ==========  ======  ====  =====  ========  ===  ======
