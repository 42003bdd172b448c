# room and places for the new cells

source flow/egid_floor/common.tcl

read_libraries
read_db $build/netlist.odb
set block [ord::get_db_block]
lassign [window_box] x0 y0 x1 y1

# Remove the fillers that lie wholly inside the window. The released rows
# hold a filler in every free site, so the new cells find room only here.
set removed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $filler_cells} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
}
set channel [open $build/removed_fillers.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
puts "place: [llength $removed] fillers removed from the window $eco_window"

# Start each new cell at the mean of the pins that it connects, pulled
# into the window. Cells that connect only new cells follow the others
# over a few rounds.
set new [unit_instances]
foreach inst $new {
  lassign [box_center [$block getBBox]] x y
  dict set where $inst [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $where $peer]} {
          lassign [dict get $where $peer] x y
        } else {
          lassign [box_center [$other getBBox]] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    dict set where $inst [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
  }
}
foreach inst $new {
  lassign [dict get $where $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone.
place_new_cells

# Stop on a new cell that left the window.
set outside {}
foreach inst $new {
  set box [$inst getBBox]
  if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside]} {
  error "new cells outside the window: $outside"
}
puts "place: [llength $new] new cells placed in the window"

# save
write_db $build/place.odb
