# flat timing across both levels

source scripts/flat_design.tcl

# Judge setup and hold of each mode over the whole die, the paths inside
# the tiles included.
set report [open $::env(OUT) w]
puts $report [format "%-6s %-6s %9s %10s %9s %10s" corner mode setup "setup TNS" hold "hold TNS"]
set failures 0
foreach {mode file} $modes {
  set figures {}
  foreach side {max min} {
    with_output_to_variable text {
      report_checks -scenes $mode -path_delay $side -group_path_count 1 -format end -digits 1
    }
    set slacks [lmap {line slack} [regexp -all -inline {\s([-\d.]+) \((?:MET|VIOLATED)\)} $text] { set slack }]
    if {![llength $slacks]} {
      error "no $side paths in the $mode mode"
    }
    set worst [tcl::mathfunc::min {*}$slacks]
    set check [dict get {max -max_delay min -min_delay} $side]
    with_output_to_variable text { report_check_types -scenes $mode $check -violators -format end -digits 1 }
    set total 0.0
    foreach {line slack} [regexp -all -inline {\s([-\d.]+) \(VIOLATED\)} $text] {
      set total [expr {$total + $slack}]
    }
    lappend figures $worst $total
    if {$worst < 0} {
      incr failures
      puts "flat: $mode $side at $corner misses by $worst ps:"
      report_checks -scenes $mode -path_delay $side -digits 1
    }
  }
  set line [format "%-6s %-6s %9.1f %10.1f %9.1f %10.1f" $corner $mode {*}$figures]
  puts $line
  puts $report $line
}
close $report
if {$failures} {
  error "flat timing at $corner fails in $failures checks"
}
puts "flat: timing at $corner met in every mode"
