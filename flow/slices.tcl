# register slices

# Find the registers of one array and key them by slot and bit. The pattern
# captures the slot and then the bit, or the bit alone for a single slot.
# A slot may hold fewer bits than the slice has places.
proc slice_registers {pattern slots bits} {
  set found {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set indexes [lrange [regexp -inline $pattern $name] 1 end]
    if {![llength $indexes]} continue
    if {[llength $indexes] == 1} {
      set indexes [list 0 {*}$indexes]
    }
    lassign $indexes slot bit
    if {$slot >= $slots || $bit >= $bits} {
      error "register $name lies outside $slots slots of $bits bits"
    }
    dict set found $slot $bit $inst
    incr count
  }
  for {set slot 0} {$slot < $slots} {incr slot} {
    if {![dict exists $found $slot]} {
      error "no register of slot $slot matches $pattern"
    }
  }
  puts "slices: $count registers match $pattern"
  return $found
}

# Fix the registers of one slice in a row of the core, bit 0 farthest west.
# Each bit keeps its own stretch of the row and slides within it past a tap.
proc place_slice {registers row pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [lsort -integer -index 0 [lmap item [$block getRows] {
    list [lindex [$item getOrigin] 1] $item
  }]]
  set target [lindex $rows $row 1]
  set y [lindex [$target getOrigin] 1]
  set site [[$target getSite] getWidth]
  set step [expr {round($pitch * $dbu / $site) * $site}]
  set bits $::slice_bits
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set start [expr {[$core xMin] + (($middle - $bits * $step / 2 - [$core xMin]) / $site) * $site}]
  set taken [lmap inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getBBox] yMin] != $y} continue
    list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }]
  foreach bit [lsort -integer [dict keys $registers]] {
    set inst [dict get $registers $bit]
    set width [[$inst getMaster] getWidth]
    set placed 0
    for {set x [expr {$start + $bit * $step}]} {$x + $width <= $start + ($bit + 1) * $step} {incr x $site} {
      set clear 1
      foreach span $taken {
        if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
          set clear 0
        }
      }
      if {$clear} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "no room for [$inst getName] in row $row"
    }
    $inst setOrient [$target getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

# Place the score slice at the pin edge and the feature slots above it,
# centred in the core's height.
proc place_register_slices {} {
  set block [ord::get_db_block]
  set score [slice_registers $::score_registers 1 $::slice_bits]
  place_slice [dict get $score 0] $::score_row $::slice_pitch

  set features [slice_registers $::feature_registers $::feature_slots $::slice_bits]
  set row_count [llength [$block getRows]]
  set span [expr {($::feature_slots - 1) * $::feature_row_step}]
  set first [expr {($row_count - $span) / 2}]
  for {set slot 0} {$slot < $::feature_slots} {incr slot} {
    place_slice [dict get $features $slot] [expr {$first + $slot * $::feature_row_step}] $::slice_pitch
  }
  puts "slices: score at row $::score_row, $::feature_slots feature slots from row $first\
    every $::feature_row_step rows"
}
