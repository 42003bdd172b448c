# new flops in the scan chains

source flow/egid_floor/common.tcl
source flow/egid/chains.tcl
source scripts/scan_trace.tcl

read_libraries
read_db $build/clock.odb
set block [ord::get_db_block]
set new_flops [lmap inst [unit_instances] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set inst
}]

# Give the Manhattan distance between two instances' centres.
proc distance {a b} {
  lassign [box_center [$a getBBox]] ax ay
  lassign [box_center [$b getBBox]] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# trace the sixteen chains through the tiles
set tile_lef [lsearch -inline -glob $::env(LEF_FILES) */$tile_master.lef]
set block_chains {}
foreach length [read_tile_chains [file dirname $tile_lef]/${tile_master}_chains.txt] {
  dict set block_chains [dict size $block_chains] $length
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set chains $chain [trace_chain $block $chain $block_chains]
}
set lengths [lmap chain [dict keys $chains] { dict get $chains $chain flops }]
puts "scan: 1.0 chains of [join $lengths {, }] flops"

# Join each new flop's scan enable to that of the nearest 1.0 flop. The
# scan enable tree is kept from repair, so its net is opened for the join.
set old_flops [lmap inst [$block getInsts] {
  if {$inst in $new_flops || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]
foreach inst $new_flops {
  set nearest {}
  set best {}
  foreach other $old_flops {
    set gap [distance $inst $other]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set nearest $other
    }
  }
  set net [[$nearest findITerm SE] getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm SE] connect $net
  $net setDoNotTouch $kept
}

# Each new flop goes at the end of a chain, between its tile and the buffer
# of its scan_out port on the east edge. That net carries only scan data,
# so no 1.0 functional net grows, and the ports lie near the window.
proc port_buffer {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$inst getName], not a buffer"
      }
      return $inst
    }
  }
  error "scan_out\[$chain\] has no driver"
}

# Take the shortest chains, and among equal lengths those whose port
# buffer lies nearest the window.
set window_center [list [expr {([lindex [window_box] 0] + [lindex [window_box] 2]) / 2}] \
  [expr {([lindex [window_box] 1] + [lindex [window_box] 3]) / 2}]]
set ranked {}
dict for {chain traced} $chains {
  lassign [box_center [[port_buffer $block $chain] getBBox]] x y
  set gap [expr {abs($x - [lindex $window_center 0]) + abs($y - [lindex $window_center 1])}]
  lappend ranked [list $chain [dict get $traced flops] $gap]
}
set chosen [lmap item [lrange [lsort -integer -index 1 [lsort -integer -index 2 $ranked]] 0 \
  [expr {$scan_new_flops - 1}]] { lindex $item 0 }]
if {[llength $new_flops] != $scan_new_flops} {
  error "[llength $new_flops] new flops for $scan_new_flops chains"
}

# Give each chosen chain the new flop nearest its port buffer, nearest
# pairs first. A buffer beside the flop drives the wire to the port buffer,
# so that the flop's functional net stays short.
set options {}
foreach chain $chosen {
  set buffer [port_buffer $block $chain]
  foreach inst $new_flops {
    lappend options [list [distance $inst $buffer] $chain $inst $buffer]
  }
}
set options [lsort -integer -index 0 $options]
set done_chains {}
set done_flops {}
set report [open $build/reports/scan_insertions.rpt w]
puts $report "# chain, new flop, port buffer that it now feeds, distance (um)"
set units [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $scan_buffer]
foreach option $options {
  lassign $option gap chain inst buffer
  if {$chain in $done_chains || $inst in $done_flops} continue
  set input [$buffer findITerm A]
  set chain_net [$input getNet]
  set kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  $input disconnect
  [$inst findITerm SI] connect $chain_net
  set driver [odb::dbInst_create $block $scan_master ${eco_prefix}_scan_$chain]
  [$driver findITerm A] connect [[$inst findITerm QN] getNet]
  set output [odb::dbNet_create $block ${eco_prefix}_scan_out_$chain]
  [$driver findITerm Y] connect $output
  $input connect $output
  $buffer setDoNotTouch $kept
  $driver setLocation {*}[$inst getLocation]
  $driver setPlacementStatus PLACED
  lappend done_chains $chain
  lappend done_flops $inst
  puts $report [format "%d %s %s %.1f" $chain [$inst getName] [$buffer getName] [expr {double($gap) / $units}]]
}
close $report
puts [exec cat $build/reports/scan_insertions.rpt]
global_connect
place_new_cells

# Trace again, and stop unless each chosen chain grew by one flop and the
# sixteen differ by one flop at most.
set lengths {}
set segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set traced [trace_chain $block $chain $block_chains]
  set grown [expr {[dict get $traced flops] - [dict get $chains $chain flops]}]
  if {$grown != ($chain in $chosen)} {
    error "scan chain $chain grew by $grown flops"
  }
  lappend lengths [dict get $traced flops]
  lappend segments [llength [lsearch -all -index 0 [dict get $traced stages] flop]]
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains of $lengths flops differ by more than one"
}
puts "scan: $scan_chains chains of [join $lengths {, }] flops, top segments of [join $segments {, }]"

# save
write_db $build/scan.odb
