# clock latency and skew across both levels

source scripts/flat_design.tcl

# Give the rising clock arrival at a pin, midway between early and late.
proc arrival {pin} {
  with_output_to_variable text { report_arrival -scene func -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Sort the register clock pins into the top's own, each tile's, and the
# memories'.
set groups {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    set group $tile
  } elseif {[get_property [get_lib_cells -of_objects [$pin instance]] is_memory] ||
            [string match *u_macro/* $name]} {
    set group memories
  } else {
    set group top
  }
  dict lappend groups $group [arrival $pin]
}

# Find each branch's last buffer by the names that the clock tree stage
# gives them, and the register clock pins that it reaches through buffers.
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_(west|east|column_\d|tiles_\d)_(\d+)$} [$inst getName] -> branch index]} {
    if {![dict exists $taps $branch] || $index > [lindex [dict get $taps $branch] 0]} {
      dict set taps $branch [list $index $inst]
    }
  }
}
proc reached_pins {inst} {
  set pins {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

set report [open $::env(OUT) w]
proc show {line} {
  puts $line
  puts $::report $line
}
show "clock latency at $corner (ps, midway between early and late arrival)"
show [format "%-10s %6s %8s %8s %8s %7s" group pins mean min max skew]
set all {}
dict for {group times} $groups {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  show [format "%-10s %6d %8.1f %8.1f %8.1f %7.1f" $group [llength $times] $mean $low $high [expr {$high - $low}]]
  dict set means $group $mean
  if {$group ne "memories"} {
    lappend all {*}$times
  }
}
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
show [format "%-10s %6d %8.1f %8.1f %8.1f %7.1f" registers [llength $all] $mean $low $high [expr {$high - $low}]]

# Each tap's registers, memories and tiles: the tiles count by their
# registers, as above.
show [format "%-10s %6s %8s %8s %8s" branch pins mean min max]
set branch_means {}
foreach branch [lsort [dict keys $taps]] {
  set times {}
  foreach name [reached_pins [lindex [dict get $taps $branch] 1]] {
    if {[regexp {^(u_tile_\d+)/clk$} $name -> tile]} {
      lappend times [dict get $means $tile]
    } elseif {[llength [set pin [get_pins -quiet $name]]] && [get_property $pin is_register_clock]} {
      lappend times [arrival $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set branch_means $branch $mean
  show [format "%-10s %6d %8.1f %8.1f %8.1f" $branch [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set tap_means [dict values [dict filter $branch_means script {branch mean} {
  expr {![string match tiles_* $branch]}
}]]
set tap_spread [expr {[tcl::mathfunc::max {*}$tap_means] - [tcl::mathfunc::min {*}$tap_means]}]
show [format "taps spread over %.1f ps" $tap_spread]
close $report

# Hold each tile's registers to the top's, and the taps' registers, the
# edge bands' and the columns', to one another.
set failures {}
set top_mean [dict get $means top]
dict for {group value} $means {
  if {[string match u_tile_* $group] && abs($value - $top_mean) > $::env(MAX_TILE_OFFSET)} {
    lappend failures [format "%s registers %.1f ps from the top's" $group [expr {$value - $top_mean}]]
  }
}
if {$tap_spread > $::env(MAX_TAP_SPREAD)} {
  lappend failures [format "taps spread over %.1f ps" $tap_spread]
}
if {[llength $failures]} {
  error "clock at $corner: [join $failures {, }]"
}
puts "clock: latency and skew at $corner within limits"
