# clock gates in front of the memories' clock pins

source flow/egid_x28_gated/common.tcl

load_routed [file dirname $build]/$start_level/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set pins [memory_clock_pins]

# Find the test_mode nets: the port's net and every net behind its buffers.
set test_nets [list [$block findNet test_mode]]
for {set index 0} {$index < [llength $test_nets]} {incr index} {
  foreach iterm [[lindex $test_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend test_nets [[$inst findITerm Y] getNet]
  }
}
puts "gates: test_mode reaches [llength $test_nets] nets"

# Give the test_mode net with a pin nearest a point.
proc nearest_test_net {x y} {
  set best {}
  set distance inf
  foreach net $::test_nets {
    foreach iterm [$net getITerms] {
      lassign [box_center [$iterm getBBox]] px py
      set d [expr {abs($px - $x) + abs($py - $y)}]
      if {$d < $distance} {
        set distance $d
        set best $net
      }
    }
  }
  return $best
}

# Take each memory's leaf driver out. Its input net is the stage above, on
# which the gates go; a driver with any sink other than its memory's clock
# pins would stay and be resized, which no memory of this top needs.
set drivers {}
foreach item $pins {
  lassign $item inst pin row
  set leaf [[$inst findITerm $pin] getNet]
  set driver [net_driver $leaf]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      error "[$driver getName] drives [[$iterm getInst] getName] besides [$inst getName]"
    }
  }
  dict set drivers [$driver getName] [list $driver $leaf]
}
set changed {}
dict for {name info} $drivers {
  lassign $info driver leaf
  set above [[$driver findITerm A] getNet]
  lassign [$driver getLocation] x y
  dict set changed $name [list [[$driver getMaster] getName] $x $y [$above getName] [$leaf getName]]
}

# Find each stage above: its driver and the points that show its other
# sinks' arrival, the spare flip-flops' clock pins among them.
set removed_drivers [lmap {name info} $drivers { lindex $info 0 }]
set stages {}
dict for {name info} $drivers {
  lassign $info driver leaf
  set above [[$driver findITerm A] getNet]
  if {[dict exists $stages [$above getName]]} continue
  dict set stages [$above getName] [list [net_driver $above] [sink_points $above $removed_drivers]]
}

# Record the 1.4 arrival, early and late at SS and FF, at each macro
# clock pin and at each other sink of a stage above.
set before {}
foreach item $pins {
  lassign $item inst pin row
  dict set before [$inst getName]/$pin [pin_arrivals [$inst getName]/$pin]
}
dict for {name stage} $stages {
  foreach point [lindex $stage 1] {
    dict set before $point [pin_arrivals $point]
  }
}
set start_masters {}
dict for {name stage} $stages {
  set driver [lindex $stage 0]
  dict set start_masters [$driver getName] [[$driver getMaster] getName]
}
set channel [open $build/arrivals_1_4.txt w]
puts $channel "# clock arrival at each memory clock pin and at each other sink of the stages above them, on the routed 1.4 top,"
puts $channel "# written by flow/egid_x28_gated/gates.tcl"
puts $channel "# pin, early and late at SS, early and late at FF (ps)"
dict for {pin times} $before {
  puts $channel [format "%-48s %8.2f %8.2f %8.2f %8.2f" $pin {*}$times]
}
close $channel

# Estimate every wire from its pins, for sizing: the 1.4 arrivals are
# taken again on estimated wires, so that the gates' own wires, which
# the extraction lacks until they are routed, count in the change.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set estimated {}
dict for {pin times} $before {
  dict set estimated $pin [pin_arrivals $pin]
}

# Put a gate in each driver's place for each of its macro pins: CLK on the
# stage above, GCLK on the macro pin, ENA on the port's enable, SE on the
# nearest test_mode net.
set gates {}
foreach item $pins {
  lassign $item inst pin row
  set iterm [$inst findITerm $pin]
  set leaf [$iterm getNet]
  set driver [net_driver $leaf]
  lassign [dict get $changed [$driver getName]] master x y above_name
  lassign [gate_name $inst $row] gate_name clock_name
  set enable [[$inst findITerm [dict get $row enable]] getNet]
  set gate [odb::dbInst_create $block [$db findMaster $gate_reserve] $gate_name]
  set clock [odb::dbNet_create $block $clock_name]
  $clock setSigType CLOCK
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lassign [box_center [$iterm getBBox]] px py
  [$gate findITerm CLK] connect [$block findNet $above_name]
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect [nearest_test_net $px $py]
  [$gate findITerm GCLK] connect $clock
  $iterm disconnect
  $iterm connect $clock
  dict set gates $gate_name [list $gate [$inst getName]/$pin [$driver getName] [$enable getName]]
}
dict for {name info} $drivers {
  lassign $info driver leaf
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $leaf
}
puts "gates: [dict size $gates] gates in place of [dict size $drivers] leaf drivers"

# Place and size the gates twice: first with the room of the widest gate
# cell, then each again on the sites nearest its pin with the room of the
# cell that it took, the gates furthest from their aim placed first, and
# sized once more among the cells of its footprint.
set reach [expr {round($gate_reach * $units)}]
set halo_box [lmap value $macro_halo { expr {round($value * $units)} }]
set rows [$block getRows]
set removed {}
set widened {}
set estimates {}
set masters {}
foreach size $gate_sizes {
  foreach flavour $gate_flavours {
    lappend masters [$db findMaster ${size}_ASAP7_75t_$flavour]
  }
}
foreach pass {1 2} {
  # Place each gate on the free sites nearest its macro pin: a run of
  # fillers and empty sites on a row, in the row's orientation, where the
  # gate overlaps no other cell. The fillers under it are removed.
  set placed {}
  set order [dict keys $gates]
  if {$pass == 2} {
    set order [lmap pair [lsort -real -decreasing -index 0 $ranked] { lindex $pair 1 }]
  }
  foreach name $order {
    set info [dict get $gates $name]
    lassign $info gate pin
    lassign [split $pin /] inst_name pin_name
    lassign [box_center [[[$block findInst $inst_name] findITerm $pin_name] getBBox]] px py
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set area [list [expr {$px - $reach}] [expr {$py - $reach}] [expr {$px + $reach}] [expr {$py + $reach}]]
    set near [lmap inst [$block getInsts] {
      if {[dict exists $gates [$inst getName]] && ![dict exists $placed [$inst getName]]} continue
      if {![overlaps [$inst getBBox] $area]} continue
      set inst
    }]
    set best {}
    set distance inf
    foreach row $rows {
      set box [$row getBBox]
      if {![overlaps $box $area]} continue
      set site [$row getSpacing]
      set busy {}
      foreach inst $near {
        if {[[$inst getMaster] getName] in $filler_cells} continue
        set other [$inst getBBox]
        set halo [expr {[[$inst getMaster] isBlock] ? $halo_box : {0 0}}]
        lassign $halo halo_x halo_y
        if {[$other yMax] + $halo_y <= [$box yMin] || [$other yMin] - $halo_y >= [$box yMax]} continue
        lappend busy [list [expr {[$other xMin] - $halo_x}] [expr {[$other xMax] + $halo_x}]]
      }
      set origin [$box xMin]
      set start $origin
      foreach span [lsort -integer -index 0 [concat $busy [list [list [$box xMax] [$box xMax]]]]] {
        lassign $span from to
        set last [expr {$from - $width}]
        set x [expr {min(max($px - $width / 2, $start), $last)}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {$x < $start} {
          incr x $site
        }
        if {$x <= $last} {
          set d [expr {abs($x + $width / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
          if {$d < $distance} {
            set distance $d
            set best [list $x [$box yMin] [$row getOrient]]
          }
        }
        set start [expr {max($start, $to)}]
      }
    }
    if {$best eq {}} {
      error "no free sites for $name within $gate_reach um of $pin"
    }
    lassign $best x y orient
    puts [format "gates: %s at %.3f %.3f %s, %.2f um from %s" $name [expr {double($x) / $units}] [expr {double($y) / $units}] $orient [expr {double($distance) / $units}] $pin]
    foreach inst $near {
      if {[[$inst getMaster] getName] ni $filler_cells} continue
      set other [$inst getBBox]
      if {[$other yMin] == $y && [$other xMax] > $x && [$other xMin] < $x + $width} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
      }
    }
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    dict set placed $name 1
  }
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose
  puts "gates: [llength $removed] fillers removed"

  estimate_parasitics -placement

  # Size the gates and their stage's driver to keep the 1.4 arrivals at the
  # macro pins and the stage's other sinks, every wire estimated from the
  # placed pins. A gate that takes a narrower cell than the one it was
  # placed with keeps its origin.
  # Each stage's driver may take a stronger buffer in its place, keeping
  # its origin, where fillers stand beside it, to carry the gates' larger
  # clock pins: the kit's gates load a stage with two to five times a
  # buffer's input.
  set neighbours {}
  set reach_x [expr {round(2 * $units)}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict for {above_name stage} $stages {
      set driver_box [[lindex $stage 0] getBBox]
      if {[$box yMin] == [$driver_box yMin] && [$box xMin] < [$driver_box xMax] + $reach_x &&
          [$box xMax] > [$driver_box xMin]} {
        dict lappend neighbours $above_name $inst
      }
    }
  }
  dict for {above_name stage} $stages {
    lassign $stage driver sinks
    set driver_masters [same_shapes [$driver getMaster] [flavours [$driver getMaster]]]
    if {$pass == 1} {
      set driver_masters {}
      foreach size $driver_sizes {
        foreach flavour $gate_flavours {
          set master [$db findMaster ${size}_ASAP7_75t_$flavour]
          if {[fillers_in_way $driver $master [dict get $neighbours $above_name]] ne "-1"} {
            lappend driver_masters $master
          }
        }
      }
    }
    set on_stage {}
    set gate_masters {}
    dict for {name info} $gates {
      lassign $info gate pin
      if {[[[$gate findITerm CLK] getNet] getName] ne $above_name} continue
      lappend on_stage $gate $pin
      dict set gate_masters $gate [expr {$pass == 1 ? $masters : [same_shapes [$gate getMaster] $masters]}]
    }
    set original [$driver getMaster]
    set miss [size_stage $driver $driver_masters $on_stage $gate_masters $sinks $estimated]
    set chosen [$driver getMaster]
    $driver swapMaster $original
    foreach filler [fillers_in_way $driver $chosen [dict get $neighbours $above_name]] {
      lappend widened [$filler getName]
      odb::dbInst_destroy $filler
    }
    $driver swapMaster $chosen
    puts [format "gates: pass %d, %s drives %d gates and %d other sinks, %s, estimated within %.1f ps" \
      $pass $above_name [expr {[llength $on_stage] / 2}] [llength $sinks] [[$driver getMaster] getName] $miss]
  }

  # Rank the gates by their pins' estimated difference, so that the next
  # pass gives the sites nearest a pin to the gate that needs them most.
  set ranked [lmap {name info} $gates {
    list [midway_error [dict get $estimated [lindex $info 1]] [pin_arrivals [lindex $info 1]]] $name
  }]
}

dict for {name info} $gates {
  lassign $info gate pin
  dict set estimates $name [pin_arrivals $pin]
}

# Write the ECO's record: the gates, the removed drivers and fillers.
set channel [open $build/gates.txt w]
puts $channel "# clock gates of the memories, written by flow/egid_x28_gated/gates.tcl"
puts $channel "# gate, cell, x and y (um), macro pin, enable net, distance to the pin (um), estimated change of arrival at the pin, early and late at SS and FF (ps)"
dict for {name info} $gates {
  lassign $info gate pin driver enable
  lassign [$gate getLocation] x y
  lassign [box_center [$gate getBBox]] gx gy
  lassign [split $pin /] inst_name pin_name
  lassign [box_center [[[$block findInst $inst_name] findITerm $pin_name] getBBox]] px py
  set deltas [lmap a [dict get $estimated $pin] b [dict get $estimates $name] { format %+.1f [expr {$b - $a}] }]
  puts $channel [format "%-32s %-24s %8.3f %8.3f %-28s %-12s %6.2f %s" $name [[$gate getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] $pin $enable \
    [expr {double(abs($gx - $px) + abs($gy - $py)) / $units}] $deltas]
}
close $channel
set channel [open $build/removed_drivers.txt w]
puts $channel "# leaf drivers of the memories' clock pins, removed, written by flow/egid_x28_gated/gates.tcl"
puts $channel "# driver, cell, x and y (um), input net, output net"
dict for {name info} $changed {
  lassign $info master x y above leaf
  puts $channel [format "%-32s %-20s %8.3f %8.3f %-40s %s" $name $master \
    [expr {double($x) / $units}] [expr {double($y) / $units}] $above $leaf]
}
close $channel
set channel [open $build/stage_drivers.txt w]
puts $channel "# drivers of the stages above the gates, with their 1.4 cells, written by flow/egid_x28_gated/gates.tcl"
dict for {name master} $start_masters {
  puts $channel "$name $master"
}
close $channel
set channel [open $build/removed_fillers.txt w]
puts $channel [join [lsort [concat $removed $widened]] \n]
close $channel

# save
write_db $build/gates.odb
