# spare groups in the routed layout

source flow/egid_tile_x28_spares/common.tcl

read_libraries
read_db $start_db
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set groups [read_groups]

# the fillers of each row, to clear the spares' sites
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $filler_cells} continue
  dict lappend fillers [[$inst getBBox] yMin] $inst
}

# Create each spare on the sites that the search gave it, in its row's
# orientation, once the fillers there are removed. Spares are fixed and
# kept from every repair.
set removed {}
set created 0
dict for {group info} $groups {
  foreach cell [dict get $info cells] {
    lassign $cell name master_name tie x y orient
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    set x0 [expr {round($x * $units)}]
    set y0 [expr {round($y * $units)}]
    set x1 [expr {$x0 + [$master getWidth]}]
    set kept {}
    foreach filler [expr {[dict exists $fillers $y0] ? [dict get $fillers $y0] : {}}] {
      set box [$filler getBBox]
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
        lappend kept $filler
        continue
      }
      lappend removed [$filler getName]
      odb::dbInst_destroy $filler
    }
    dict set fillers $y0 $kept
    set inst [odb::dbInst_create $block $master [spare_name $group $name]]
    $inst setOrient [dict get {N R0 FS MX} $orient]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr created
  }
}
puts "place: $created spares in [dict size $groups] groups, [llength $removed] fillers removed"

# join the spares to the supplies and check that every cell is legal
global_connect
check_placement -verbose

set channel [open $build/removed_fillers.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
write_db $build/place.odb
