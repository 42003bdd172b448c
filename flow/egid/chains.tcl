# top scan chains

# Read the tile's chain lengths, one chain a line.
proc read_tile_chains {file} {
  set channel [open $file]
  set lengths [lmap line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lindex $line 2
  }]
  close $channel
  return $lengths
}

# sort instances by one coordinate of their centres
proc sort_by {flops axis order} {
  set keyed [lmap inst $flops { list [lindex [center $inst] $axis] $inst }]
  lmap item [lsort -integer -index 0 $order $keyed] { lindex $item 1 }
}

# find the centre of a tile pin
proc pin_center {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a segment along a serpentine that ends in the band nearest the tile
# and at the flop nearest its scan_in pin.
proc order_segment {flops band north target} {
  set best {}
  set best_distance {}
  foreach west_first {1 0} {
    set order [serpentine $flops $band $north $west_first]
    lassign [center [lindex $order end]] x y
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $order
      set best_distance $distance
    }
  }
  return $best
}

# Detach a pin from its net, and remove the net and its driver once nothing
# else reads it, as for the tie cells that held the tiles' scan inputs.
proc detach_input {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL" || [$net getBTermCount] > 0} return
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} return
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    $other disconnect
    set used [lmap pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || [$pin getSigType] in {POWER GROUND}} continue
      set pin
    }]
    if {![llength $used]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Stitch the top's chains. Chain k starts at scan_in[k], runs through a
# segment of top flops into chain k mod 2 of tile k div 2, and leaves that
# tile's scan_out at scan_out[k]. The segments are sized so that every chain
# is as long as the others within one flop. They are cut by location: the
# flops go by x to the four columns, in each column by y to its north and
# south tile, and in each half by x to the tile's west and east chain, whose
# scan_in pins lie at the west and east ends of the tile's pin edge. A level
# that must keep given chain lengths names them in targets, one a chain,
# whose sum must be the flops that the chains hold.
proc stitch_top_chains {pairs chains tile_lengths band_um sync_pattern {targets {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set flops [scan_cells $pairs]
  set tile_chains [llength $tile_lengths]
  set columns [expr {$chains / $tile_chains / 2}]
  set tiles [expr {$chains / $tile_chains}]

  # size the segments
  set total [expr {[llength $flops] + $tiles * [tcl::mathop::+ {*}$tile_lengths]}]
  set sizes {}
  if {[llength $targets] && ([llength $targets] != $chains || [tcl::mathop::+ {*}$targets] != $total)} {
    error "scan: the target lengths [join $targets {, }] do not share $total flops among $chains chains"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    if {[llength $targets]} {
      set length [lindex $targets $chain]
    }
    lappend sizes [expr {$length - [lindex $tile_lengths [expr {$chain % $tile_chains}]]}]
  }

  # cut the flops into segments by location
  set segments [dict create]
  set by_x [sort_by $flops 0 -increasing]
  for {set column 0} {$column < $columns} {incr column} {
    set north_tile $column
    set south_tile [expr {$column + $columns}]
    set halves {}
    foreach tile [list $north_tile $south_tile] {
      set members {}
      for {set index 0} {$index < $tile_chains} {incr index} {
        lappend members [expr {$tile * $tile_chains + $index}]
      }
      lappend halves $members
    }
    set count [tcl::mathop::+ {*}[lmap chain [concat {*}$halves] { lindex $sizes $chain }]]
    set group [lrange $by_x 0 [expr {$count - 1}]]
    set by_x [lrange $by_x $count end]
    set by_y [sort_by $group 1 -decreasing]
    foreach members $halves {
      set count [tcl::mathop::+ {*}[lmap chain $members { lindex $sizes $chain }]]
      set half [sort_by [lrange $by_y 0 [expr {$count - 1}]] 0 -increasing]
      set by_y [lrange $by_y $count end]
      foreach chain $members {
        set size [lindex $sizes $chain]
        dict set segments $chain [lrange $half 0 [expr {$size - 1}]]
        set half [lrange $half $size end]
      }
    }
  }

  # stitch each chain through its segment and its tile
  set enable [port_net scan_en]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set tile_index [expr {$chain / $tile_chains}]
    set tile_chain [expr {$chain % $tile_chains}]
    set tile [$block findInst "u_tile_$tile_index"]
    set target [pin_center $tile "scan_in\[$tile_chain\]"]
    set north [expr {$tile_index < $columns}]
    set order [order_segment [dict get $segments $chain] $band $north $target]

    # keep a synchronizer's first stage off the end of the segment
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match $sync_pattern [string map {\\ {}} [[lindex $order $index] getName]]]} break
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable
      set previous [output_net $inst]
    }
    set tile_input [$tile findITerm "scan_in\[$tile_chain\]"]
    detach_input $tile_input
    $tile_input connect $previous

    set tile_output [$tile findITerm "scan_out\[$tile_chain\]"]
    set net [$tile_output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "u_tile_${tile_index}_scan_out_$tile_chain"]
      $tile_output connect $net
    }
    drive_port "scan_out\[$chain\]" $net
    lappend lengths [expr {[llength $order] + [lindex $tile_lengths $tile_chain]}]
  }
  puts "scan: $chains chains of [join $lengths {, }] flops, top segments of [join $sizes {, }]"
}
