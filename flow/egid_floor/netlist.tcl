# netlist change on the routed 1.0 top

source flow/egid_floor/common.tcl

read_libraries
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
source $unit_cells_file

# Write down the 1.0 cells, so that later stages know the ECO's own.
set channel [open $build/released_cells.txt w]
puts $channel [join [lmap inst [$block getInsts] { $inst getName }] \n]
close $channel
set names [instances_by_name]

# map the unit's inputs onto the QN nets of the 1.0 registers
set unit_nets {}
dict for {port register} $unit_registers {
  set inst [find_register $names $register]
  dict set unit_nets $port [[$inst findITerm QN] getNet]
}

# Take each pair field's D net for the unit, and give the register's D pin
# the unit's gated net instead.
set gated {}
foreach bit $pair_bits index [lsearch -all $pair_bits *] {
  set inst [find_register $names $pair_register\[$bit\]]
  set d_pin [$inst findITerm D]
  dict set unit_nets pair_d\[$index\] [$d_pin getNet]
  set net [odb::dbNet_create $block ${eco_prefix}_pair_$bit]
  $d_pin disconnect
  $d_pin connect $net
  dict set unit_nets pair_d_floor\[$index\] $net
  lappend gated [$inst getName]
}
puts "netlist: [llength $gated] D pins of $pair_register gated"

# Add the unit's cells. The flops take their scan twins, as every 1.0
# register did, and keep the register names of the patched synthesis;
# the clock, scan input and scan enable are joined by later stages.
set added 0
set flops 0
foreach cell $unit_cells {
  lassign $cell name master pins
  if {[dict exists $scan_flops $master]} {
    set master [dict get $scan_flops $master]
    set name [string map {[ \\[ ] \\]} $unit_scope.$name]
    incr flops
  } else {
    set name ${eco_prefix}$name
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net_name} $pins {
    if {$net_name eq "clk"} continue
    if {![dict exists $unit_nets $net_name]} {
      dict set unit_nets $net_name [odb::dbNet_create $block ${eco_prefix}_net$net_name]
    }
    [$inst findITerm $pin] connect [dict get $unit_nets $net_name]
  }
  incr added
}
global_connect
puts "netlist: $added cells added, $flops of them flops"

# check and save
check_supplies
write_db $build/netlist.odb
