# incremental routing of the gates' nets

source flow/egid_x28_gated/common.tcl

load_stage gates
set block [ord::get_db_block]
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment

# Route again every net that reaches a gate: the stages above, the gated
# clocks, the enables and the test_mode nets. Each is taken off a pin and
# put back inside the session, so that the global router takes it up, and
# the detailed router goes on from what is left of its wire.
set gates [read_table $build/gates.txt]
global_route -start_incremental
set changed {}
foreach name [dict keys $gates] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set changed $net 1
  }
}

# Kept nets are opened until their wiring is mended, since the router
# leaves a kept net's wire.
set kept_nets {}
foreach net [dict keys $changed] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
  }
  $net setDoNotTouch 0
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set kept_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept_inst
}
global_route -end_incremental -congestion_report_file $build/reports/congestion.rpt
puts "route: [dict size $changed] nets routed again"
set channel [open $build/rerouted_nets.txt w]
puts $channel [join [lsort [lmap net [dict keys $changed] { $net getName }]] \n]
close $channel

# route in detail
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
set faults [mend_routed_wiring]
foreach net $kept_nets {
  $net setDoNotTouch 1
}
if {$faults || [check_routed_wiring]} {
  error "wiring faults after routing"
}
write_db $build/route.odb
