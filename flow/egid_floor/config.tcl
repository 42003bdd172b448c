# egid release 1.1 ECO settings

# The ECO starts from the routed 1.0 top and keeps every 1.0 cell where it
# is. The floor unit is synthesized alone from the patched RTL, and its
# cells join the top under the candidate logic's name, so that the floor
# registers carry the names that the patched top's synthesis gives them.
set start_db [file dirname $build]/egid/final.odb
set unit_cells_file $build/unit/cells.tcl
set unit_scope u_candidate
set eco_prefix eco_floor

# unit inputs
# Each input bit reads the QN net of a 1.0 register: column 3's copy of
# the load bus, which runs under the candidate logic, the running best
# score and the close of a cluster.
set floor_column 3
set unit_registers {}
dict set unit_registers load_valid_n u_load_sequencer.column_valid_q\[$floor_column\]
for {set bit 0} {$bit < 7} {incr bit} {
  dict set unit_registers load_addr_n\[$bit\] u_load_sequencer.column_addr_q\[[expr {7 * $floor_column + $bit}]\]
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set unit_registers load_data_n\[$bit\] u_load_sequencer.column_data_q\[[expr {32 * $floor_column + $bit}]\]
}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set unit_registers score_n\[$bit\] u_candidate.held_score_q\[$bit\]
}
dict set unit_registers emit_n u_candidate.emit_q

# The pair fields of the candidate word, match, score and track, pass
# through the unit on their way to the candidate register's D pins.
set pair_bits {0 28 29 30 31 32 33 34 35 36 37 38 39 40 41 42 43 44 45 46}
set pair_register u_candidate.cand_data_q

# window
# The fillers in this window around the candidate register, in um as
# {x0 y0 x1 y1}, make room for the unit, its repair and its clock and scan
# wiring. It spans the candidate register, the running best score and the
# end of column 3's load bus copy, and about half of its sites are fillers.
set eco_window {296.0 112.0 332.0 124.0}

# clock
# Each new flop hangs on a leaf of the top's own register tree whose
# registers' mean clock arrival at SS lies within this many ps of the
# candidate register's, and that is nearest to it. Tile branches are never
# taken. A leaf takes this many new flops at most.
set leaf_tolerance 5.0
set leaf_new_flops 4

# scan
# One new flop goes into each of the shortest chains, so that the sixteen
# chains still differ by one flop at most, and drives the chain on through
# a buffer of its own.
set scan_new_flops 13
set scan_buffer BUFx2_ASAP7_75t_L
