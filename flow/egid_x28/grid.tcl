# egid_x28 power grid: the 1.x top's grid with more metal where the drop
# arises. The grade's top draws 28/26 of 1.1's memory power and its cells
# switch faster, so 1.1's 2.29 % would scale to about 2.47 % of the 2.5 %
# share. 1.1's worst drop lay in the spine, between the bumps of two
# columns under the memories, and the tiles' current enters the top's grid
# through the M7 straps over them. The M9 straps are the top's supply pins
# and keep their 1.1 shapes.
#
# mesh: M8 straps 1.6 um wide with 1.1 um between them, in the same 5.4 um
#   pitch, a quarter less resistance along the spine. Centred on 1.1's
#   straps they would stand 0.8 um apart, under the 1.0 um that M8 needs
#   between wide straps; so the VDD straps' centre lines lie 0.3 um above
#   1.1's.
# tiles: M7 straps every 2.7 um over each tile's M6 straps
# memories: via stacks from M5 to M8 of at most four cut rows instead of
#   eight. The stacks of the memories' M5 straps, 1.08 um apart, line up
#   under each M8 strap into walls across the memory on M6, which the
#   spine's buses must cross. At eight rows the walls take about a quarter
#   of the M6 tracks over each memory and the first global routes overflow
#   there by about 500 tracks.
# memories: the first M5 strap 0.81 um from the memory's west edge instead
#   of 0.27, so that no via stack stands within 0.7 um of either edge,
#   where the memory's pin connections rise to M6
set spine_m5_pitch 5.4
set mesh_m8_width 1.6
set mesh_m8_spacing 1.1
set tile_m7_pitch 2.7
set memory_stack_rows 4
set memory_m5_offset 0.81
source flow/egid/grid.tcl

# The chip sees the grade through its abstract, which gives each supply
# wire that reaches the die's edge as a shape of the supply pin there. To
# take 1.1's place, the grade must reach the edge with 1.1's wires only, so
# once the grid is built:
# - the M7 straps over the tiles that 1.1 does not have, every other one,
#   stop short of the north and south edges;
# - each wider M8 strap stops short of the west and east edges, and a stub
#   of 1.1's width on 1.1's centre line runs from the edge into it. 1.1's M8
#   straps are 1.2 um wide, VSS centred at 2.7 um and VDD at 5.1 um from the
#   die's bottom edge, every 5.4 um. A VDD stub stands out 0.1 um below its
#   strap, 1.0 um from the VSS strap beneath, which M8 allows.
# The setback is 0.5 um: the first vias of these straps lie 1.9 um or more
# from the edge, and a via to the strap in a stretch cut back stops the
# flow.
set edge_setback 0.5
set released_tile_m7_pitch 5.4
set released_m8_width 1.2
set released_m8_centres {VSS 2.7 VDD 5.1}
set released_m8_pitch 5.4

proc grid_edges {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set setback [expr {round($::edge_setback * $units)}]
  set pitch [expr {round($::released_tile_m7_pitch * $units)}]
  set width [expr {round($::released_m8_width * $units)}]
  set tiles [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::tile_master} continue
    $inst getBBox
  }]
  set trimmed_m7 0
  set trimmed_m8 0
  set pin_edits 0
  foreach name {VDD VSS} {
    set pin_cuts {}
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      set boxes [$swire getWires]
      set vias [lmap box $boxes { if {![$box isVia]} continue; set box }]
      set via_layers {}
      foreach via $vias {
        set definition [expr {[$via getTechVia] ne "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
        dict set via_layers $via [list [[$definition getBottomLayer] getName] [[$definition getTopLayer] getName]]
      }

      # Find the first M7 strap of this net over each tile, by the strap's
      # centre line, since the last one may reach over the tile's edge.
      set first {}
      foreach box $boxes {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        foreach tile $tiles {
          if {$centre >= [$tile xMin] && $centre <= [$tile xMax]} {
            if {![dict exists $first $tile] || [$box xMin] < [dict get $first $tile]} {
              dict set first $tile [$box xMin]
            }
          }
        }
      }
      foreach box $boxes {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        set parts {}
        if {[$layer getName] eq "M7" && ($y1 <= [$die yMin] || $y2 >= [$die yMax])} {
          set start ""
          set centre [expr {($x1 + $x2) / 2}]
          foreach tile $tiles {
            if {$centre >= [$tile xMin] && $centre <= [$tile xMax]} {
              set start [dict get $first $tile]
            }
          }
          if {$start eq ""} {
            error "grid edges: $name M7 strap at x [expr {$x1 / double($units)}] lies over no tile"
          }
          if {($x1 - $start) % $pitch == 0} continue
          set cut {}
          if {$y1 <= [$die yMin]} {
            set y1 [expr {[$die yMin] + $setback}]
            lappend cut [list $x1 [$die yMin] $x2 $y1]
          }
          if {$y2 >= [$die yMax]} {
            set y2 [expr {[$die yMax] - $setback}]
            lappend cut [list $x1 $y2 $x2 [$die yMax]]
          }
          set parts [list [list $x1 $y1 $x2 $y2]]
          incr trimmed_m7
        } elseif {[$layer getName] eq "M8" && ($x1 <= [$die xMin] || $x2 >= [$die xMax])
                  && $y2 - $y1 != $width} {
          set middle [expr {($y1 + $y2) / 2}]
          set half [expr {$width / 2}]
          set m8_first [expr {round([dict get $::released_m8_centres $name] * $units)}]
          set m8_pitch [expr {round($::released_m8_pitch * $units)}]
          set released [expr {$m8_first + round(($middle - $m8_first) / double($m8_pitch)) * $m8_pitch}]
          if {abs($released - $middle) > $setback} {
            error "grid edges: $name M8 strap at y [expr {$middle / double($units)}] has no 1.1 strap near it"
          }
          set middle $released
          set cut {}
          if {$x1 <= [$die xMin]} {
            set x1 [expr {[$die xMin] + $setback}]
            lappend cut [list [$die xMin] $y1 $x1 $y2]
            lappend parts [list [$die xMin] [expr {$middle - $half}] [expr {$x1 + $setback}] [expr {$middle + $half}]]
          }
          if {$x2 >= [$die xMax]} {
            set x2 [expr {[$die xMax] - $setback}]
            lappend cut [list $x2 $y1 [$die xMax] $y2]
            lappend parts [list [expr {$x2 - $setback}] [expr {$middle - $half}] [$die xMax] [expr {$middle + $half}]]
          }
          lappend parts [list $x1 $y1 $x2 $y2]
          incr trimmed_m8
        } else {
          continue
        }

        # No via of the net may stand in a stretch that is cut back.
        foreach region $cut {
          lassign $region cx1 cy1 cx2 cy2
          foreach via $vias {
            if {[$layer getName] ni [dict get $via_layers $via]} continue
            if {[$via xMin] < $cx2 && [$via xMax] > $cx1 && [$via yMin] < $cy2 && [$via yMax] > $cy1} {
              error "grid edges: a via of $name at [expr {[$via xMin] / double($units)}]\
                [expr {[$via yMin] / double($units)}] lies where a [$layer getName] strap is cut back"
            }
          }
        }
        set shape [$box getWireShapeType]
        set direction [$box getDirection]
        odb::dbSBox_destroy $box
        foreach part $parts {
          odb::dbSBox_create $swire $layer {*}$part $shape $direction
        }
        foreach region $cut {
          lappend pin_cuts [list [$layer getName] $region \
            [expr {[$layer getName] eq "M8" ? [list [expr {$middle - $half}] [expr {$middle + $half}]] : {}}]]
        }
      }
    }

    # The grid gave the supply pin a shape wherever a strap meets the die's
    # edge: drop those of the stretches cut back, and narrow an M8 one to
    # its stub. The pin is written anew with its other shapes in order.
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      set shapes {}
      foreach pin_box [$bpin getBoxes] {
        set layer [$pin_box getTechLayer]
        set rect [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
        foreach entry $pin_cuts {
          lassign $entry cut_layer region span
          lassign $region cx1 cy1 cx2 cy2
          lassign $rect px1 py1 px2 py2
          if {$cut_layer eq [$layer getName] && $px1 >= $cx1 && $px2 <= $cx2 && $py1 >= $cy1 && $py2 <= $cy2} {
            set rect {}
            if {[llength $span]} {
              set rect [list $px1 [lindex $span 0] $px2 [lindex $span 1]]
            }
            incr pin_edits
            break
          }
        }
        if {[llength $rect]} {
          lappend shapes [list $layer $rect]
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $bpin [lindex $shape 0] {*}[lindex $shape 1]
      }
      $bpin setPlacementStatus $status
    }
  }
  puts "grid edges: $trimmed_m7 M7 straps cut back from the north and south edges,\
    $trimmed_m8 M8 straps from the west and east edges with stubs of $::released_m8_width um,\
    $pin_edits supply pin shapes dropped or narrowed"
}
