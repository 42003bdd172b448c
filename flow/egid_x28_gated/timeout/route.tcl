# routing of the change's new branches

source flow/common.tcl
source $::env(ECO_HOOK)

read_libraries
read_def $build/cut.def
read_constraints
set block [ord::get_db_block]

# the change's nets: the moved pins' old and new nets
set changed {}
set channel [open $build/moved_pins.txt]
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} continue
  lassign $line inst pin old new
  foreach name [list $old $new] {
    if {$name ne "-"} {
      dict set changed $name 1
    }
  }
}
close $channel

# List the layers of a net's wire.
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  return [dict keys $layers]
}

# Hold every changed net to M2 to M4 for its new branches. Release 1.4's
# stage held only the new nets, and here the router then took M5 for a new
# branch of an old net. A net with wire above M4 would be routed anew if it
# were held, so the change must use none.
lassign [split $change_layers -] lowest highest
set allowed [list M1]
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $lowest} { set inside 1 }
  if {$inside} { lappend allowed [$layer getName] }
  if {[$layer getName] eq $highest} break
}
foreach name [dict keys $changed] {
  foreach layer [wire_layers [$block findNet $name]] {
    if {$layer ni $allowed} {
      error "$name has wire on $layer, above the change's layers $change_layers"
    }
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $change_layers $route_layer_adjustment
keep_net_layers $change_layers [lmap name [dict keys $changed] { get_nets $name }]

# Take each changed net off a pin and put it back inside the session, so
# that the global router takes it up, and the detailed router adds the new
# branches to what the cut left of its wire.
global_route -start_incremental
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt
puts "route: [dict size $changed] nets routed again: [lsort [dict keys $changed]]"

# Route the change's nets first, without timing, so that they keep to their
# guides' layers.
route_nets_first [dict keys $changed] $build/reports/route_drc.rpt
set faults [mend_routed_wiring]
if {$faults || [check_routed_wiring]} {
  error "wiring faults after routing"
}
write_db $build/route.odb
write_def $build/route.def
