# scan cells and chains

# Replace every plain flip-flop by its scan twin under the same name and at
# the same place. The twins of this kit have only QN, like the plain cells,
# so the data path keeps its polarity.
proc swap_scan_flops {pairs} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set flops [lmap inst [$block getInsts] {
    if {![dict exists $pairs [[$inst getMaster] getName]]} continue
    set inst
  }]
  foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [dict get $pairs [[$inst getMaster] getName]]]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    if {$placed} {
      $twin setLocation {*}$location
      $twin setOrient $orient
      $twin setPlacementStatus $status
    }
  }
  global_connect
  puts "scan: [llength $flops] flip-flops swapped for their scan twins"
}

# list the scan flip-flops
proc scan_cells {pairs} {
  set twins [dict values $pairs]
  lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $twins} continue
    set inst
  }
}

# find a port's net, making one for a port that has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# find the net on a flip-flop's output, making one if it is open
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# give the centre of an instance in database units
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops along a serpentine of horizontal bands, from the lowest band
# going north or from the highest coming back, turning at each band's end.
proc serpentine {flops band north west_first} {
  set keyed [lmap inst $flops {
    lassign [center $inst] x y
    list [expr {int($y / $band)}] $x $inst
  }]
  set bands [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
  if {!$north} {
    set bands [lreverse $bands]
  }
  set order {}
  set eastward $west_first
  foreach row $bands {
    set members [lmap item $keyed { if {[lindex $item 0] != $row} continue; set item }]
    set members [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
    lappend order {*}[lmap item $members { lindex $item 2 }]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Stitch the chains by location. Chain k takes the k-th share of the flops
# from west to east. It runs north through the half of its share that lies
# nearer its scan_in pin and comes back south through the other half, toward
# its scan_out pin.
proc stitch_scan_chains {pairs chains band_um sync_pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set flops [lsort -integer -index 0 [lmap inst [scan_cells $pairs] {
    list [lindex [center $inst] 0] $inst
  }]]
  set flops [lmap item $flops { lindex $item 1 }]
  set count [llength $flops]
  set enable [port_net scan_en]
  set lengths {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set share [lrange $flops $first $last]
    set half [expr {[llength $share] / 2}]
    set west [lrange $share 0 [expr {$half - 1}]]
    set east [lrange $share $half end]
    set input_bterm [$block findBTerm "scan_in\[$chain\]"]
    set input_x [[$input_bterm getBBox] xCenter]
    set share_middle [lindex [center [lindex $east 0]] 0]
    if {$input_x < $share_middle} {
      set order [concat [serpentine $west $band 1 1] [serpentine $east $band 0 0]]
    } else {
      set order [concat [serpentine $east $band 1 0] [serpentine $west $band 0 1]]
    }

    # keep a synchronizer's first stage off the end of the chain
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match $sync_pattern [string map {\\ {}} [[lindex $order $index] getName]]]} break
    }
    if {$index < 0} {
      error "scan chain $chain holds only synchronizer stages"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # connect scan data and enable
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable
      set previous [output_net $inst]
    }
    drive_port "scan_out\[$chain\]" $previous
    lappend lengths [llength $order]
  }
  puts "scan: $chains chains of [join $lengths {, }] flops"
}

# Move an output port onto a net, removing what drove it before when nothing
# else reads that.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [$old getBTermCount] > 0} return
  set readers [lmap iterm [$old getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $readers]} return
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    set used [lmap other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
      set other
    }]
    if {![llength $used]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $old
}

# Split sinks into groups of at most limit by halving the longer side.
proc cluster_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [cluster_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [cluster_sinks [lrange $sorted $half end] $limit]
}

# Give a static input (held by case analysis in every mode) a buffer tree
# built by location, since timing repair leaves such nets alone.
proc buffer_static_net {port limit buffer} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $buffer]
  set input [lindex [lmap mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    $mterm getName
  }] 0]
  set output [lindex [lmap mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "OUTPUT"} continue
    $mterm getName
  }] 0]
  set root [port_net $port]
  set sinks [lmap iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    list {*}[center [$iterm getInst]] $iterm
  }]
  set total [llength $sinks]
  set level 0
  set buffers 0
  while {[llength $sinks] > $limit} {
    incr level
    set next {}
    set index 0
    foreach group [cluster_sinks $sinks $limit] {
      set name "${port}_tree_${level}_$index"
      set net [odb::dbNet_create $block $name]
      set cell [odb::dbInst_create $block $master "${name}_buffer"]
      [$cell findITerm $output] connect $net
      set x 0
      set y 0
      foreach sink $group {
        lassign $sink sink_x sink_y iterm
        $iterm disconnect
        $iterm connect $net
        incr x $sink_x
        incr y $sink_y
      }
      $cell setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $cell setPlacementStatus PLACED
      lappend next [list {*}[center $cell] [$cell findITerm $input]]
      incr index
      incr buffers
    }
    set sinks $next
  }
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    if {[$iterm getNet] ne $root} {
      $iterm connect $root
    }
  }
  global_connect
  puts "scan: $port drives $total pins through $buffers buffers in $level levels"
}
