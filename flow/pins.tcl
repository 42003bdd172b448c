# pin placement

# Expand one entry of a pin list into port names: a name, a range such as
# data[31:16], or a pair of ranges whose bits alternate.
proc expand_pins {entry} {
  if {[llength $entry] == 2} {
    set names {}
    foreach first [expand_pins [lindex $entry 0]] second [expand_pins [lindex $entry 1]] {
      lappend names {*}[concat $first $second]
    }
    return $names
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> bus high low]} {
    set step [expr {$high >= $low ? -1 : 1}]
    set names {}
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
      lappend names "$bus\[$bit\]"
    }
    return $names
  }
  return [list $entry]
}

# Place the pins along one edge at a fixed pitch, in the listed order, with the
# clock pin at the middle of the edge. Every port must be listed exactly once.
proc place_edge_pins {edge layer pitch size before clock after} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  set first [concat {*}[lmap entry $before { expand_pins $entry }]]
  set last [concat {*}[lmap entry $after { expand_pins $entry }]]
  set listed [concat $first [list $clock] $last]
  set ports [lsort [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
  }]]
  if {[lsort $listed] ne $ports} {
    set missing [lmap port $ports { if {$port in $listed} continue; set port }]
    set unknown [lmap port $listed { if {$port in $ports} continue; set port }]
    error "pin list does not match the ports: missing {$missing}, unknown or repeated {$unknown}"
  }

  # lay out slots on both sides of the middle, as many as the longer list
  set side [expr {max([llength $first], [llength $last])}]
  set horizontal [expr {$edge in {south north}}]
  if {$horizontal} {
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set length [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
  } else {
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
    set length [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
  }
  if {2 * $side * $pitch >= $length} {
    error "[llength $listed] pins at $pitch um do not fit the $edge edge of $length um"
  }

  # snap the middle to a track of the pin layer
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$horizontal ? [$grid getGridX] : [$grid getGridY]}]
  set nearest [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track / double($dbu) - $middle) < abs($nearest / double($dbu) - $middle)} {
      set nearest $track
    }
  }
  set middle [expr {$nearest / double($dbu)}]

  set slots [concat [lrepeat [expr {$side - [llength $first]}] {}] $first \
    [list $clock] $last [lrepeat [expr {$side - [llength $last]}] {}]]
  set across [dict get [list south [$die yMin] north [$die yMax] \
    west [$die xMin] east [$die xMax]] $edge]
  set across [expr {$across / double($dbu)}]
  set inward [expr {$edge in {south west} ? 1 : -1}]
  set index 0
  foreach port $slots {
    set offset [expr {$middle + ($index - $side) * $pitch}]
    incr index
    if {$port eq ""} continue
    if {$horizontal} {
      set location [list $offset [expr {$across + $inward * [lindex $size 1] / 2}]]
    } else {
      set location [list [expr {$across + $inward * [lindex $size 0] / 2}] $offset]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
  puts "pins: [llength $listed] on the $edge edge, $clock at [format %.3f $middle] um"
}
