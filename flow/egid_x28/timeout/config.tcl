# egid_x28 release 1.2.1 settings: the held cluster stream's timeout

source flow/egid_x28/config.tcl

# The grade top has no spares, so the change adds its two cells on filler
# sites between the load sequencer and the cluster feeder, where release
# 1.6 found its spares, and starts from the top with them in place.
set start_level timeout/cells
set change_pins flow/egid_x28/timeout/pins.txt
set change_cells {
  {eco_timeout_inv INVx2_ASAP7_75t_L 104.0 99.6}
  {eco_timeout_nand2 NAND2x1_ASAP7_75t_L 102.8 99.6}
}
set cell_reach 6.0
set cells_fill_prefix eco_timeout_filler_
set spare_prefix spare_

# Only the change's own wires are drawn, on M2 to M4. Wires and vias from V4
# up are held to 1.2's.
set change_layers M2-M4
set held_layers {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad}
