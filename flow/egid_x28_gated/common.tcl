# egid release 1.5 ECO setup

source flow/common.tcl

# Load a routed database with both corners and every mode, the tree taken
# as built, and its wires extracted.
proc load_routed {db} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE)
  read_db $db
  foreach {mode file} $::modes {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $::env(LIB_FILES)
    define_scene ${mode}_ff -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  source $::platform/setRC.tcl
  set ::clock_tree_built 1
  foreach {mode file} $::modes {
    read_sdc -mode $mode $file
  }
  if {$::env(TIMING_HOOK) ne ""} {
    source $::env(TIMING_HOOK)
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_propagated_clock [all_clocks]
  extract_routed
  set_mode func
}

# Give the memories' clock pins in name order: instance, pin, and the
# pin's row of gate_pins.
proc memory_clock_pins {} {
  set found {}
  set insts [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
    [[ord::get_db_block] getInsts]]
  foreach inst $insts {
    if {[[$inst getMaster] getName] ni $::memory_masters} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $::gate_pins $pin]} {
        lappend found [list $inst $pin [dict get $::gate_pins $pin]]
      }
    }
  }
  return $found
}

# Give a gate's name and its gated clock's name for a memory clock pin, as
# synthesis names them in the memory's wrapper.
proc gate_name {inst row} {
  set wrapper [join [lrange [split [$inst getName] .] 0 end-1] .]
  list $wrapper.[dict get $row gate] $wrapper.[dict get $row clock]
}

# Give the rising clock arrival at a pin in one scene, early and late.
proc clock_edges {scene pin} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  list $early $late
}

# Give the early and late arrivals at a pin at SS and FF.
proc pin_arrivals {pin} {
  concat [clock_edges func_ss $pin] [clock_edges func_ff $pin]
}

# Give the largest difference between two lists of arrivals.
proc arrival_error {before after} {
  tcl::mathfunc::max {*}[lmap a $before b $after { expr {abs($b - $a)} }]
}

# Read a table of the ECO's record as a dictionary of its first column.
proc read_table {file} {
  set rows {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line]} continue
    dict set rows [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $rows
}

# Give the instance that drives a net.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# Give a box's centre in database units.
proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Tell whether a box overlaps an area given as a list of four coordinates.
proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# Give a cell's size and its pin and obstruction shapes on the routing
# and cut layers, for comparing footprints.
proc master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

# Give the largest difference of the midway arrivals, at SS and at FF,
# between two lists of early and late arrivals at SS and FF.
proc midway_error {before after} {
  lassign $before early_ss late_ss early_ff late_ff
  lassign $after new_early_ss new_late_ss new_early_ff new_late_ff
  expr {max(abs(($new_early_ss + $new_late_ss - $early_ss - $late_ss) / 2.0),
            abs(($new_early_ff + $new_late_ff - $early_ff - $late_ff) / 2.0))}
}

# Give the pins that show the arrival of a stage's other sinks: a
# buffer's output, or a register's clock pin.
proc sink_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in $skip} continue
    set output {}
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output $other
      }
    }
    if {$output ne {} && [string match BUF* [[$inst getMaster] getName]]} {
      lappend points [$inst getName]/[[$output getMTerm] getName]
    } else {
      lappend points [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $points
}

# Give the worst difference from the 1.4 arrivals over a list of pins,
# each arrival taken midway between early and late, at SS and FF, and
# scaled by a factor.
proc worst_error {before pins {scale 1.0}} {
  set miss 0.0
  foreach pin $pins {
    set miss [expr {max($miss, $scale * [midway_error [dict get $before $pin] [pin_arrivals $pin]])}]
  }
  return $miss
}

# Size the gates on one stage, and its driver among the given cells, so
# that the gates' macro pins and the stage's other sinks keep their 1.4
# arrivals, the sinks' differences weighed against their own tolerance.
# For each driver cell, each gate takes the cell that keeps its
# own macro pin and one of the stage's other sinks nearest, twice over
# since the gates load the stage together; the driver whose worst
# difference over every pin, at SS and FF, is least is kept,
# with its gates. Give that difference.
proc size_stage {driver driver_masters gates gate_masters sinks before} {
  set probe [lrange $sinks 0 0]
  set best_miss inf
  set best {}
  foreach driver_master $driver_masters {
    $driver swapMaster $driver_master
    for {set round 1} {$round <= 2} {incr round} {
      foreach {gate pin} $gates {
        set choice {}
        set choice_miss inf
        foreach master [dict get $gate_masters $gate] {
          $gate swapMaster $master
          set miss [expr {max([worst_error $before $pin], [worst_error $before $probe $::sink_scale])}]
          if {$miss < $choice_miss} {
            set choice_miss $miss
            set choice $master
          }
        }
        $gate swapMaster $choice
      }
    }
    set miss [expr {max([worst_error $before [lmap {gate pin} $gates { set pin }]],
      [worst_error $before $sinks $::sink_scale])}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best [list $driver_master [lmap {gate pin} $gates { $gate getMaster }]]
    }
  }
  lassign $best driver_master masters
  $driver swapMaster $driver_master
  foreach {gate pin} $gates master $masters {
    $gate swapMaster $master
  }
  return $best_miss
}

# Give the fillers among a cell's neighbours that it must remove to take
# another master in its place, keeping its origin, or -1 where another
# cell or the row's end stands in the way.
proc fillers_in_way {inst master others} {
  set box [$inst getBBox]
  set x0 [$box xMax]
  set x1 [expr {[$box xMin] + [$master getWidth]}]
  if {$x1 <= $x0} {
    return {}
  }
  set found {}
  set covered $x0
  foreach other $others {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] != [$box yMin] || [$other_box xMax] <= $x0 || [$other_box xMin] >= $x1} continue
    if {[[$other getMaster] getName] ni $::filler_cells} {
      return -1
    }
    lappend found $other
  }
  set row_end -1
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= $x1} {
      set row_end [$row_box xMax]
    }
  }
  if {$row_end < 0} {
    return -1
  }
  return $found
}

# Give the cells of a list whose footprint, pins and obstructions equal a
# cell's own.
proc same_shapes {master masters} {
  set shapes [master_shapes $master]
  lmap other $masters {
    if {[master_shapes $other] ne $shapes} continue
    set other
  }
}

# Give every threshold flavour of a cell that the libraries hold.
proc flavours {master} {
  set size [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
  set found {}
  foreach flavour {L SL R} {
    set other [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
    if {$other ne "NULL"} {
      lappend found $other
    }
  }
  return $found
}
