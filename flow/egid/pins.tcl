# egid pin slots

# Place the pins of one edge in slots a fixed pitch apart, north first, with
# slot $middle_slot at height $middle. Layers alternate from slot to slot,
# the middle slot taking the first layer. Empty slots are written as -.
proc place_slot_pins {edge slots middle_slot middle} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set names [concat {*}[lmap entry $slots { expand_pins $entry }]]
  set x [expr {$edge eq "west" ? [$die xMin] : [$die xMax]} / double($dbu)]
  set inward [expr {$edge eq "west" ? 1 : -1}]
  set count 0
  set index 0
  foreach port $names {
    set slot $index
    incr index
    if {$port eq "-"} continue
    if {[$block findBTerm $port] eq "NULL"} {
      error "no port $port for the $edge edge"
    }
    set layer [lindex $::pin_layers [expr {($slot - $middle_slot) % [llength $::pin_layers]}]]
    set size [dict get $::pin_sizes $layer]
    set y [expr {$middle + ($middle_slot - $slot) * $::pin_slot}]
    place_pin -pin_name $port -layer $layer -pin_size $size -force_to_die_boundary \
      -location [list [expr {$x + $inward * [lindex $size 0] / 2}] $y]
    incr count
  }
  puts [format "pins: %d on the %s edge from %.3f to %.3f um" $count $edge \
    [expr {$middle + $middle_slot * $::pin_slot}] \
    [expr {$middle + ($middle_slot - [llength $names] + 1) * $::pin_slot}]]
  return $names
}

# Check that both edges together list every signal port exactly once.
proc check_pin_lists {lists} {
  set names [concat {*}[lmap entry [concat {*}$lists] { expand_pins $entry }]]
  set listed [lsort [lmap port $names { if {$port eq "-"} continue; set port }]]
  set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
  }]]
  if {$listed ne $ports} {
    set missing [lmap port $ports { if {$port in $listed} continue; set port }]
    set unknown [lmap port $listed { if {$port in $ports} continue; set port }]
    error "pin lists do not match the ports: missing {$missing}, unknown or repeated {$unknown}"
  }
}
