# egid timing after the clock tree

# Load a stage's database behind the clock tree. The constraints are read
# first as before the tree and then again with the tree taken as built, once
# the wires are estimated, because the port budgets are set from the
# registers' clock arrivals, which need the wires.
proc load_built_scenes {stage} {
  load_scenes $stage 0
  set_wire_rc -clock -layer $::clock_wire_layer
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_modes
}

# Give the worst slack over every path group of one scene and the sum of the
# failing slacks, on the setup (max) or the hold (min) side. The top has a
# group for the reset's bound besides the clock's.
proc scene_slack {scene side} {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay $side -group_path_count 1 -format end -digits 1
  }
  set slacks [lmap {line slack} [regexp -all -inline {\s([-\d.]+) \((?:MET|VIOLATED)\)} $text] { set slack }]
  set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "nan"}]
  set check [dict get {max -max_delay min -min_delay} $side]
  with_output_to_variable text {
    report_check_types -scenes $scene $check -violators -format end -digits 1
  }
  set total 0.0
  foreach {line slack} [regexp -all -inline {\s([-\d.]+) \(VIOLATED\)} $text] {
    set total [expr {$total + $slack}]
  }
  list $worst $total
}
