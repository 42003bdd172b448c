# egid clock trunk and branches

proc um {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Give the outline of the floorplan that the tree is drawn on: the die, the
# spine's lower and upper edge and its middle height, the middle of each
# tile column and of each edge band, and the die's middle.
proc clock_geometry {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spine_bottom 0
  set spine_top [$die yMax]
  foreach name $::south_tiles {
    set spine_bottom [expr {max($spine_bottom, [[[$block findInst $name] getBBox] yMax])}]
  }
  foreach name $::north_tiles {
    set spine_top [expr {min($spine_top, [[[$block findInst $name] getBBox] yMin])}]
  }
  set columns {}
  foreach name $::north_tiles {
    set box [[$block findInst $name] getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
  set west_edge [lindex $columns 0 0]
  set east_edge [lindex $columns end 1]
  dict create \
    die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    spine [list $spine_bottom $spine_top] \
    middle_y [expr {($spine_bottom + $spine_top) / 2}] \
    hub_x [expr {([$die xMin] + [$die xMax]) / 2}] \
    columns $columns \
    taps [list \
      west [expr {([$die xMin] + $west_edge) / 2}] \
      column_0 [expr {([lindex $columns 0 0] + [lindex $columns 0 1]) / 2}] \
      column_1 [expr {([lindex $columns 1 0] + [lindex $columns 1 1]) / 2}] \
      column_2 [expr {([lindex $columns 2 0] + [lindex $columns 2 1]) / 2}] \
      column_3 [expr {([lindex $columns 3 0] + [lindex $columns 3 1]) / 2}] \
      east [expr {($east_edge + [$die xMax]) / 2}]]
}

# Name the tap whose registers include a cell at x: an edge band outside the
# tile columns, else the column whose span, widened by half a channel, holds x.
proc tap_of {geometry x} {
  set columns [dict get $geometry columns]
  set channel [expr {[lindex $columns 1 0] - [lindex $columns 0 1]}]
  if {$x < [lindex $columns 0 0]} {
    return west
  }
  if {$x >= [lindex $columns end 1]} {
    return east
  }
  set index 0
  foreach span $columns {
    if {$x < [lindex $span 1] + $channel / 2} {
      return column_$index
    }
    incr index
  }
  return east
}

# Move a point out of every macro and its halo, sideways to the nearer edge,
# and into the spine's rows, so that a clock buffer lands on a free row.
proc free_point {geometry x y} {
  lassign [dict get $geometry spine] bottom top
  set margin [um 0.54]
  set y [expr {min(max($y, $bottom + $margin), $top - $margin)}]
  lassign $::macro_halo halo_x halo_y
  set halo_x [um $halo_x]
  set halo_y [um $halo_y]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo_x - $margin}]
    set right [expr {[$box xMax] + $halo_x + $margin}]
    if {$x > $left && $x < $right && $y > [$box yMin] - $halo_y && $y < [$box yMax] + $halo_y} {
      set x [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  list $x $y
}

# Add one buffer at a point, driven by a net, and give its new output net,
# which is marked as a clock net.
proc add_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

# Lay a chain of buffers from one point to another, along the spine first
# and then across it, with at most the given distance between two buffers.
# The last buffer stands at the end point. Give the chain's output net.
proc add_clock_chain {geometry name cell input from to spacing} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / double([um $spacing]))))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / double($count)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    lassign [free_point $geometry [expr {round($x)}] [expr {round($y)}]] x y
    set net [add_buffer ${name}_$index $cell $net $x $y]
  }
  return $net
}

# Give the rising clock arrival at a pin in one scene, midway between its
# early and late arrival.
proc clock_arrival {scene pin} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Give the mean clock arrival over a list of pins in one scene.
proc mean_arrival {scene pins} {
  set times [lmap pin $pins { clock_arrival $scene $pin }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Read one timing table of the tile's clock pin from its Liberty view and
# give its value at a slew, interpolated between the table's points.
proc tile_clock_path {liberty arc slew} {
  set channel [open $liberty]
  set lines [split [read $channel] \n]
  close $channel
  set templates {}
  set template ""
  set in_clock 0
  set in_arc 0
  set values ""
  foreach line $lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> name]} {
      set template $name
    } elseif {$template ne "" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
      dict set templates $template [split $index ,]
      set template ""
    } elseif {[regexp {^\s*pin\("?(\w+)"?\)} $line -> pin]} {
      set in_clock [expr {$pin eq "clk"}]
    } elseif {$in_clock && [regexp {timing_type : (\w+);} $line -> type]} {
      set in_arc [expr {$type eq $arc}]
    } elseif {$in_arc && [regexp {cell_rise\((\w+)\)} $line -> table]} {
      set rise_table $table
    } elseif {$in_arc && [info exists rise_table] && [regexp {values\("([^"]+)"\)} $line -> values]} {
      break
    }
  }
  if {$values eq ""} {
    error "$liberty gives clk no $arc: the views come from a tile without a clock tree"
  }
  set index [dict get $templates $rise_table]
  set values [split $values ,]
  for {set point 1} {$point < [llength $index] - 1} {incr point} {
    if {$slew <= [lindex $index $point]} break
  }
  set x0 [lindex $index $point-1]
  set x1 [lindex $index $point]
  set v0 [lindex $values $point-1]
  set v1 [lindex $values $point]
  expr {$v0 + ($v1 - $v0) * ($slew - $x0) / ($x1 - $x0)}
}

# Find the tile's Liberty view for one corner among the session's files.
proc tile_liberty {files} {
  set found [lsearch -inline -all $files *$::tile_master*.lib]
  if {[llength $found] != 1} {
    error "no single Liberty view of $::tile_master in $files"
  }
  return [lindex $found 0]
}

# Give the slew of the rising clock at a pin in one scene, the larger of
# its early and late value.
proc clock_slew {scene pin} {
  with_output_to_variable text { report_checks -scenes $scene -to $pin -path_delay max -fields slew -format full_clock_expanded -digits 3 }
  set slew 0.0
  foreach line [split $text \n] {
    if {[string match "*[get_full_name $pin] *" $line] && [regexp {^\s+([\d.]+)} $line -> value]} {
      set slew $value
    }
  }
  return $slew
}

# Add padding buffers in series in front of a branch's last buffer, next to
# it, and give how many were added.
proc pad_branch {geometry name last count cell} {
  set input [[$last findITerm A] getNet]
  set box [$last getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] ${name}_pad_*]]
  set net $input
  for {set step 0} {$step < $count} {incr step} {
    incr index
    lassign [free_point $geometry [expr {$x - [um [expr {0.54 * ($step + 1)}]]}] $y] px py
    set net [add_buffer ${name}_pad_$index $cell $net $px $py]
  }
  [$last findITerm A] disconnect
  [$last findITerm A] connect $net
  return $count
}

# give the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# Find the last buffer of each branch by the names that the tree's stage
# gives them, the one of the highest number.
proc branch_ends {} {
  set ends {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(west|east|column_\d+|tiles_\d+)_(\d+)$} [$inst getName] -> branch index]} {
      if {![dict exists $ends $branch] || $index > [lindex [dict get $ends $branch] 0]} {
        dict set ends $branch [list $index $inst]
      }
    }
  }
  dict map {branch entry} $ends { lindex $entry 1 }
}

# Give the clock pins that a buffer reaches through further buffers.
proc reached_clock_pins {inst} {
  set iterms {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# Give the latency of each branch in one scene: the mean arrival at the
# registers that it reaches, a tile's registers taken as the arrival at the
# tile's clock pin plus the tile's insertion delay from its view at that
# corner. The memories hang on their own buffers and are left out.
proc branch_latencies {scene view} {
  set latencies {}
  dict for {branch inst} [branch_ends] {
    set times {}
    foreach iterm [reached_clock_pins $inst] {
      set load [$iterm getInst]
      set pin [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      if {[[$load getMaster] getName] eq $::tile_master} {
        set insertion [tile_clock_path $view $::tile_clock_arc [clock_slew $scene $pin]]
        lappend times [expr {[clock_arrival $scene $pin] + $insertion}]
      } elseif {![[$load getMaster] isBlock]} {
        lappend times [clock_arrival $scene $pin]
      }
    }
    dict set latencies $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $latencies
}

# Size a buffer to bring the clock arrival at a pin nearest an aim, trying
# every size of the trim list; the parasitics are estimated by a command.
proc trim_buffer {inst pin aim scene estimate} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set best [[$inst getMaster] getName]
  set best_error [expr {abs([clock_arrival $scene $pin] - $aim)}]
  foreach cell $::clock_trim_buffers {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    {*}$estimate
    set error [expr {abs([clock_arrival $scene $pin] - $aim)}]
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  $inst setDoNotTouch $kept
  {*}$estimate
}

# Trim every branch by the size of its last buffer toward the latest branch
# (max) or the branches' mean (mean), and give the branches' latencies.
proc trim_branches {scene view estimate aim} {
  set latencies [branch_latencies $scene $view]
  set values [dict values $latencies]
  set target [expr {$aim eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathop::+ {*}$values] / [llength $values]}]
  dict for {branch inst} [branch_ends] {
    set output [get_pins [$inst getName]/Y]
    set shift [expr {$target - [dict get $latencies $branch]}]
    trim_buffer $inst $output [expr {[clock_arrival $scene $output] + $shift}] $scene $estimate
  }
  branch_latencies $scene $view
}

# Write each branch's latency at SS and FF to a report, with its buffers.
proc report_branches {file slow_view fast_view} {
  set slow [branch_latencies func_ss $slow_view]
  set fast [branch_latencies func_ff $fast_view]
  set names [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
  set channel [open $file w]
  puts $channel [format "%-10s %8s %8s %8s %8s" branch SS FF buffers padding]
  puts $channel "(ps; mean arrival at a branch's registers, a tile's taken as its pin's plus its insertion delay)"
  dict for {branch latency} $slow {
    puts $channel [format "%-10s %8.1f %8.1f %8d %8d" $branch $latency [dict get $fast $branch] \
      [llength [lsearch -all -regexp $names "^clock_${branch}_\\d+$"]] \
      [llength [lsearch -all -glob $names clock_${branch}_pad_*]]]
  }
  set values [dict values $slow]
  puts $channel [format "spread %.1f ps at SS" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  close $channel
  set channel [open $file]
  puts [read $channel]
  close $channel
}
