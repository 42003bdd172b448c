# egid_x28_scores release 1.4.1 settings: the held cluster stream's timeout

source flow/egid_x28_scores/config.tcl

# The change starts from the routed 1.4 top, the level's own finished
# layout in the folder above, and applies the pins of its table with spare
# cells, so that every cell keeps its place and size.
set start_level .
set change_pins flow/egid_x28_scores/timeout/pins.txt

# Only the change's own wires are drawn, on M2 to M4. Wires and vias from V4
# up are held to 1.4's.
set change_layers M2-M4
set held_layers {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad}
