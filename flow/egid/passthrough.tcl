# pass-through stages

# Find the flops of one stage, keyed by bit.
proc pass_flops {pattern} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name -> bit]} {
      dict set flops $bit $inst
    }
  }
  return $flops
}

# Fix the flops of each stage in the band of its edge. A flop goes into the
# row that holds its pin, and the flops of one row stand in pin order from
# the edge inward, each in its own stretch of the row, slid past any tap.
proc place_pass_stages {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set gap [expr {round($::pass_edge_gap * $dbu)}]
  set pitch [expr {round($::pass_pitch * $dbu)}]
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row
  }]
  set taken [lmap inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box yMin] [$box xMin] [$box xMax]
  }]

  foreach {pattern bus edge} $::pass_stages {
    set flops [pass_flops $pattern]
    set order [expr {$bus eq "pass_in" ? $::pass_in_order : $::pass_out_order}]
    if {[dict size $flops] != [llength $order]} {
      error "[dict size $flops] flops match $pattern, the pin order has [llength $order] bits"
    }
    set filled {}
    foreach port $order {
      regexp {\[(\d+)\]} $port -> bit
      set inst [dict get $flops $bit]
      set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set row ""
      set edge_x [expr {$edge eq "west" ? [$core xMin] + $gap : [$core xMax] - $gap}]
      foreach item $rows {
        lassign $item low high west east candidate
        if {$low <= $y && $y < $high && $west <= $edge_x && $edge_x <= $east} {
          set row $candidate
          set row_y $low
        }
      }
      if {$row eq ""} {
        error "no row at the height of $port"
      }
      set site [[$row getSite] getWidth]
      set count [expr {[dict exists $filled $row_y] ? [dict get $filled $row_y] : 0}]
      dict set filled $row_y [expr {$count + 1}]
      set width [[$inst getMaster] getWidth]
      if {$edge eq "west"} {
        set start [expr {[$core xMin] + $gap + $count * $pitch}]
      } else {
        set start [expr {[$core xMax] - $gap - ($count + 1) * $pitch}]
      }
      set start [expr {[$core xMin] + (($start - [$core xMin] + $site - 1) / $site) * $site}]
      set placed 0
      for {set x $start} {$x + $width <= $start + $pitch} {incr x $site} {
        set clear 1
        foreach span $taken {
          lassign $span span_y low high
          if {$span_y == $row_y && $x < $high && $low < $x + $width} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set placed 1
          break
        }
      }
      if {!$placed} {
        error "no room for [$inst getName] in the row at [expr {$row_y / double($dbu)}] um"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      lappend taken [list $row_y $x [expr {$x + $width}]]
    }
    puts "pass-through: [dict size $flops] flops of $bus fixed in the $edge band,\
      [dict size $filled] rows, at most [tcl::mathfunc::max {*}[dict values $filled]] a row"
  }
}
