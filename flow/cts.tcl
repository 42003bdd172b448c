# clock tree

source flow/common.tcl
source flow/scenes.tcl

load_scenes place 0
check_modes

# Keep the buffer trees of the static test inputs as the placement built
# them. Setup repair otherwise rebuilds parts of them from inverters.
proc keep_buffer_tree {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch 1
      lappend nets [[$inst getFirstOutput] getNet]
      incr buffers
    }
  }
  puts "cts: the tree of $port keeps its $buffers buffers"
}
foreach port $static_nets {
  keep_buffer_tree $port
}
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# build the tree from the clock pin
clock_tree_synthesis -max_skew $clock_max_skew

# Read the constraints again with the tree in place, so that the port
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_modes
source $env(TIMING_HOOK)
estimate_parasitics -placement
report_scenes cts_built

# repair setup, then hold, in both modes at both corners
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement

# check, report and save
estimate_parasitics -placement
check_modes
check_supplies
report_scenes cts
report_stage cts
write_db $build/cts.odb
write_def $build/cts.def
