# spare ECO setup

source flow/common.tcl

# the routed database of the level that the ECO starts from
set start_db [file dirname $build]/$start_level/final.odb

# Give the spare cells, by their prefix.
proc spare_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $::spare_prefix* [$inst getName]]} continue
    set inst
  }
}

# Give the groups that the search wrote: for each, its window and centre in
# um, and its cells as {name master tie x y orientation}.
proc read_groups {} {
  set groups {}
  set channel [open $::build/groups.txt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^group (\d+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)} $line -> group x0 y0 x1 y1 cx cy]} {
      dict set groups $group window [list $x0 $y0 $x1 $y1]
      dict set groups $group centre [list $cx $cy]
      dict set groups $group cells {}
    } elseif {[regexp {^cell (\d+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)} $line -> group name master tie x y orient]} {
      dict with groups $group {
        lappend cells [list $name $master $tie $x $y $orient]
      }
    }
  }
  close $channel
  if {![dict size $groups]} {
    error "no group in $::build/groups.txt"
  }
  return $groups
}

# Give a spare cell's name from its group and its name in the group.
proc spare_name {group name} {
  format "%sg%02d_%s" $::spare_prefix $group $name
}

# Give a spare's group from its name.
proc spare_group {name} {
  if {![regexp "^${::spare_prefix}g(\\d+)_" $name -> group]} {
    error "$name names no group"
  }
  scan $group %d
}

# Give the centre of an instance or pin box, in database units.
proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Give the level's registers other than spares: every flop with a clock pin.
proc level_registers {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [$inst getName]]} continue
    if {[$inst findITerm CLK] eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }
}

# Give, for each group, the registers that it serves: those within its
# reach that lie nearer to it than to any other group, or, where none does,
# every register within its reach.
proc served_registers {groups} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$::group_reach * $units}]
  set centres {}
  dict for {group info} $groups {
    lassign [dict get $info centre] x y
    dict set centres $group [list [expr {$x * $units}] [expr {$y * $units}]]
  }
  set nearest {}
  set within {}
  foreach inst [level_registers] {
    lassign [box_center [$inst getBBox]] x y
    set best {}
    set best_distance {}
    dict for {group centre} $centres {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$distance <= $reach} {
        dict lappend within $group $inst
      }
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    if {$best_distance <= $reach} {
      dict lappend nearest $best $inst
    }
  }
  set served {}
  foreach group [dict keys $groups] {
    if {[dict exists $nearest $group]} {
      dict set served $group [dict get $nearest $group]
    } elseif {[dict exists $within $group]} {
      dict set served $group [dict get $within $group]
    } else {
      error "group $group serves no register within $::group_reach um"
    }
  }
  return $served
}

# Give the leaves of the level's own ungated register tree: nets that a
# buffer drives and that reach register clock pins only, behind buffers
# alone from the clock port. A net that reaches a hardened block is a
# block's branch, and a net behind a clock gate ticks only when the gate
# opens, so neither is a leaf here.
proc ungated_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set driver {}
    set sinks {}
    set other 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]
                && ![string match $::spare_prefix* [$inst getName]]} {
        lappend sinks $iterm
      } else {
        set other 1
      }
    }
    if {$other || $driver eq "" || ![llength $sinks]} continue
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    if {![behind_buffers $driver]} continue
    dict set leaves $net [list $driver $sinks]
  }
  return $leaves
}

# Tell whether a buffer reaches the clock port through buffers only.
proc behind_buffers {inst} {
  while 1 {
    set input [lindex [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }] 0]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $::clock_pin}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set inst [$driver getInst]
  }
}

# Give a list of instances' clock pins as timing pins.
proc clock_pins {insts} {
  lmap inst $insts { get_pins "[$inst getName]/CLK" }
}
