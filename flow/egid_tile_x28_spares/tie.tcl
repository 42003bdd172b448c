# spare inputs and clocks

source flow/egid_tile_x28_spares/common.tcl
source flow/egid/clock.tcl

read_libraries
read_db $build/place.odb
read_constraints
set_propagated_clock [all_clocks]
extract_routed
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set groups [read_groups]
set scene [sta::cmd_scene]

# Spares are kept from repair, and so from new connections too, until this
# stage has made theirs.
foreach inst [spare_cells] {
  $inst setDoNotTouch 0
}

# Tie every input of a group to its tie-low or tie-high cell, as the group
# lists, and the flops' D, SI and SE pins low. Outputs stay open.
set nets 0
dict for {group info} $groups {
  set ties {}
  foreach {value cell pin} {low tielo L high tiehi H} {
    set net [odb::dbNet_create $block [spare_name $group tie_$value]]
    [[$block findInst [spare_name $group ${cell}_0]] findITerm $pin] connect $net
    dict set ties $value $net
    incr nets
  }
  foreach cell [dict get $info cells] {
    lassign $cell name master tie
    if {$tie eq "none"} continue
    foreach iterm [[$block findInst [spare_name $group $name]] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
      $iterm connect [dict get $ties $tie]
    }
  }
}
puts "tie: $nets tie nets"

# the leaves' and the served registers' mean arrival at SS
set leaves [ungated_leaves]
set leaf_latency {}
dict for {net info} $leaves {
  lassign $info driver sinks
  dict set leaf_latency $net [mean_arrival $scene [lmap iterm $sinks {
    get_pins "[[$iterm getInst] getName]/CLK"
  }]]
}
puts "tie: [dict size $leaves] leaves of the ungated register tree"
set served [served_registers $groups]

# Hang each spare flop on the nearest leaf, by its buffer, whose registers
# arrive within the tolerance of those that its group serves.
set report [open $build/reports/clock_leaves.rpt w]
puts $report "# spare flop, group, served registers, their mean SS arrival (ps), leaf net, leaf buffer,"
puts $report "# leaf mean SS arrival (ps), distance to the buffer (um)"
set taken {}
foreach inst [spare_cells] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set group [spare_group [$inst getName]]
  set registers [dict get $served $group]
  set target [mean_arrival $scene [clock_pins $registers]]
  lassign [box_center [$inst getBBox]] x y
  set best {}
  set best_distance {}
  set closest {}
  dict for {net info} $leaves {
    set latency [dict get $leaf_latency $net]
    if {$closest eq "" || abs($latency - $target) < $closest} {
      set closest [expr {abs($latency - $target)}]
    }
    if {abs($latency - $target) > $leaf_tolerance} continue
    if {[dict exists $taken $net] && [dict get $taken $net] >= $leaf_spare_flops} continue
    lassign [box_center [[lindex $info 0] getBBox]] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error [format "no leaf within %.1f ps of group %d's registers (%.1f ps), closest %.1f ps off" \
      $leaf_tolerance $group $target $closest]
  }
  set kept [$best isDoNotTouch]
  $best setDoNotTouch 0
  $clock_pin connect $best
  $best setDoNotTouch $kept
  dict incr taken $best
  puts $report [format "%s %d %d %.1f %s %s %.1f %.1f" [$inst getName] $group [llength $registers] $target \
    [$best getName] [[lindex [dict get $leaves $best] 0] getName] [dict get $leaf_latency $best] \
    [expr {double($best_distance) / $units}]]
}
close $report
puts "tie: spare flops on [dict size $taken] leaves"
puts [exec cat $build/reports/clock_leaves.rpt]

# Keep the spares and their tie nets from every later repair.
foreach inst [spare_cells] {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match $spare_prefix* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

write_db $build/tie.odb
