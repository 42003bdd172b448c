# egid release 1.1 ECO setup

source flow/common.tcl
source flow/egid_floor/config.tcl

# Give each instance by its name without escapes.
proc instances_by_name {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] $inst
  }
  return $names
}

# Find a register by its RTL name, whatever suffix synthesis gave it.
proc find_register {names name} {
  set prefix "$name\$"
  set found [lmap key [dict keys $names] {
    if {![string equal -length [string length $prefix] $prefix $key]} continue
    set key
  }]
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  dict get $names [lindex $found 0]
}

# Give the instances that are not in the routed 1.0 top, whose names the
# netlist stage writes down first.
proc unit_instances {} {
  if {![info exists ::released_names]} {
    set channel [open $::build/released_cells.txt]
    foreach name [split [read $channel] \n] {
      dict set ::released_names $name 1
    }
    close $channel
  }
  lmap inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::released_names [$inst getName]]} continue
    set inst
  }
}

# Give the centre of an instance or pin box, in database units.
proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give the ECO window in database units.
proc window_box {} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value $::eco_window { expr {round($value * $units)} }
}

# Keep every 1.0 cell, and every net that reaches no ECO cell, from repair,
# so that only the ECO's own cells are sized and new buffers go only on
# the nets that the ECO changed. Give what was kept before, for
# release_released_cells.
proc hold_released_cells {} {
  set new [unit_instances]
  set eco_nets {}
  foreach inst $new {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set eco_nets [$iterm getNet] 1
      }
    }
  }
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
    } elseif {$inst ni $new} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept $net
    } elseif {![dict exists $eco_nets $net] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
  return $kept
}

proc release_released_cells {kept} {
  set new [unit_instances]
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $new && $inst ni $kept} {
      $inst setDoNotTouch 0
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {$net ni $kept} {
      $net setDoNotTouch 0
    }
  }
}

# Lock every 1.0 cell in its place, and give their statuses for
# unlock_released_cells.
proc lock_released_cells {} {
  set new [unit_instances]
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $new} continue
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  return $statuses
}

proc unlock_released_cells {statuses} {
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# Legalize the ECO's cells with every 1.0 cell locked.
proc place_new_cells {} {
  set statuses [lock_released_cells]
  detailed_placement
  unlock_released_cells $statuses
  check_placement
}

# Report the paths that the ECO made: into the candidate register's pair
# fields, into the floor registers, and the scan paths through them.
proc report_floor_paths {stage} {
  set names [instances_by_name]
  set candidate [lmap bit $::pair_bits {
    get_pins "[[find_register $names $::pair_register\[$bit\]] getName]/D"
  }]
  set floor [lmap inst [unit_instances] {
    if {[$inst findITerm SI] eq "NULL"} continue
    get_pins "[$inst getName]/D"
  }]
  set text ""
  foreach scene {func_ss func_ff shift_ss shift_ff} side {max min max min} {
    foreach ends [list $candidate $floor] {
      with_output_to_variable report {
        report_checks -scenes $scene -path_delay $side -to $ends -format end -group_path_count 3 -digits 1
      }
      append text $report
    }
  }
  with_output_to_variable report {
    report_checks -scenes func_ss -path_delay max -to $candidate -fields {slew cap fanout} -digits 1
  }
  append text $report
  set channel [open $::build/reports/$stage.floor_paths.rpt w]
  puts $channel $text
  close $channel
}
