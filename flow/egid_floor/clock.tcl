# clock pins of the new flops

source flow/egid_floor/common.tcl
source flow/egid/clock.tcl

read_libraries
read_db $build/place.odb
read_constraints
set_propagated_clock [all_clocks]
extract_routed
set block [ord::get_db_block]

# The leaves of the top's own register tree: nets that a buffer drives and
# that reach flops only. A net that reaches a tile is a tile's branch and
# arrives early by the tile's own tree, so it is never taken.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver {}
  set sinks {}
  set tile 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[[$inst getMaster] isBlock]} {
      set tile 1
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {$tile || $driver eq "" || ![llength $sinks]} continue
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  dict set leaves $net [list $driver $sinks]
}

# Give the mean SS arrival at a list of clock pins.
proc mean_latency {iterms} {
  mean_arrival [sta::cmd_scene] [lmap iterm $iterms {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
}

# the candidate register's latency
set names [instances_by_name]
set candidate_pins [lmap bit $pair_bits {
  [find_register $names $pair_register\[$bit\]] findITerm CLK
}]
set target [mean_latency $candidate_pins]
puts [format "clock: candidate register at %.1f ps" $target]

# the leaves within the tolerance
set chosen {}
dict for {net info} $leaves {
  lassign $info driver sinks
  set latency [mean_latency $sinks]
  if {abs($latency - $target) <= $leaf_tolerance} {
    dict set chosen $net [list $driver $latency [llength $sinks]]
  }
}
puts "clock: [dict size $chosen] of [dict size $leaves] register tree leaves within $leaf_tolerance ps"

# Hang each new flop on the nearest such leaf that has room, nearest by its
# driver.
set report [open $build/reports/clock_leaves.rpt w]
puts $report [format "# candidate register mean latency at SS %.1f ps" $target]
puts $report "# new flop, leaf net, leaf buffer, leaf latency (ps), distance to the buffer (um)"
set taken {}
set units [$block getDbUnitsPerMicron]
foreach inst [unit_instances] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  lassign [box_center [$inst getBBox]] x y
  set best {}
  set best_distance {}
  dict for {net info} $chosen {
    lassign $info driver latency
    if {[dict exists $taken $net] && [dict get $taken $net] >= $leaf_new_flops} continue
    lassign [box_center [$driver getBBox]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register tree leaf left for [$inst getName]"
  }
  $clock_pin connect $best
  dict incr taken $best
  lassign [dict get $chosen $best] driver latency
  puts $report [format "%s %s %s %.1f %.1f" [$inst getName] [$best getName] [$driver getName] \
    $latency [expr {double($best_distance) / $units}]]
}
close $report
puts "clock: new flops on [dict size $taken] leaves"
puts [exec cat $build/reports/clock_leaves.rpt]

# save
write_db $build/clock.odb
