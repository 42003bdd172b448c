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
egid_first_synthesis   synthesis   +19.3   0                           1297.8
egid_first_placement   placement   -44.0   -79   +15.3                 2028.1
=====================  ==========  ======  ====  =====  ========  ===  ======
