# cells of the change on a top without spares

source flow/common.tcl

# The stage writes its database in a folder of its own below the change's,
# as the finished layout that the change's stages start from. It reads the
# routed top of the release in the folder above both.
read_libraries
read_db [file dirname [file dirname $build]]/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Give the runs of abutting fillers on a row, as {x0 x1} in database units.
proc filler_runs {row insts} {
  set box [$row getBBox]
  set spans {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] ni $::filler_cells} continue
    set other [$inst getBBox]
    if {[$other yMin] != [$box yMin]} continue
    lappend spans [list [$other xMin] [$other xMax]]
  }
  set runs {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {[llength $runs] && [lindex $runs end 1] == $from} {
      lset runs end 1 $to
    } else {
      lappend runs $span
    }
  }
  return $runs
}

# Place each cell on the row sites nearest its aim point that only fillers
# cover, so that no cell of the top moves. The fillers under it are
# removed, and the sites it leaves free are filled again below.
set reach [expr {round($cell_reach * $units)}]
set removed {}
set freed {}
foreach item $change_cells {
  lassign $item name master aim_x aim_y
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set width [$cell getWidth]
  set px [expr {round($aim_x * $units)}]
  set py [expr {round($aim_y * $units)}]
  set near [lmap inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $px - $reach || [$box xMin] > $px + $reach || [$box yMax] < $py - $reach || [$box yMin] > $py + $reach} continue
    set inst
  }]
  set best {}
  set distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $py - $reach || [$box yMin] > $py + $reach} continue
    set site [$row getSpacing]
    set origin [$box xMin]
    foreach run [filler_runs $row $near] {
      lassign $run from to
      set x [expr {min(max($px - $width / 2, $from), $to - $width)}]
      set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      if {$x + $width > $to} {
        incr x [expr {-$site}]
      }
      if {$x < $from || $x + $width > $to} continue
      set d [expr {abs($x + $width / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
      if {$d < $distance} {
        set distance $d
        set best [list $x [$box yMin] [$row getOrient]]
      }
    }
  }
  if {$best eq {}} {
    error "no filler sites for $name within $cell_reach um of $aim_x $aim_y"
  }
  lassign $best x y orient
  foreach inst $near {
    if {[[$inst getMaster] getName] ni $filler_cells} continue
    set other [$inst getBBox]
    if {[$other yMin] == $y && [$other xMax] > $x && [$other xMin] < $x + $width} {
      lappend removed [$inst getName]
      lappend freed [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
      odb::dbInst_destroy $inst
    }
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "cells: %s (%s) at %.3f %.3f %s, %.2f um from its aim" $name $master \
    [expr {double($x) / $units}] [expr {double($y) / $units}] $orient [expr {double($distance) / $units}]]
}

# Fill the sites left free. The new fillers take a prefix of their own,
# since the top's fillers keep their names. A new filler outside the sites
# of the removed ones would show a free site elsewhere in the top.
filler_placement -prefix $cells_fill_prefix $filler_cells
set added 0
foreach inst [$block getInsts] {
  if {![string match $cells_fill_prefix* [$inst getName]]} continue
  incr added
  set box [$inst getBBox]
  set inside 0
  foreach site $freed {
    lassign $site x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] == $y0} {
      set inside 1
    }
  }
  if {!$inside} {
    error "filler [$inst getName] stands outside the sites that the change freed"
  }
}
puts "cells: [llength $removed] fillers removed, $added added"
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

set channel [open $build/removed_fillers.txt w]
puts -nonewline $channel [join [lsort $removed] \n]\n
close $channel

write_db $build/final.odb
write_def $build/final.def
