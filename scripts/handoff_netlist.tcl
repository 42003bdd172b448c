# physical netlist and scan chains

source flow/common.tcl

set out $::env(HANDOFF_DIR)
file mkdir $out
read_db $build/final.odb
set block [ord::get_db_block]

# write every cell, taps, fillers and decaps included, with its supplies
write_verilog -include_pwr_gnd $out/${level}_physical.v
puts "handoff: $top physical netlist written"

source scripts/scan_trace.tcl

# Read the lengths of the chains of the blocks that the level holds.
set block_chains {}
if {$::env(BLOCK_CHAINS) ne ""} {
  set channel [open $::env(BLOCK_CHAINS)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) \S+ \S+ flops (\d+)} $line -> index length]} {
      dict set block_chains $index $length
    }
  }
  close $channel
}

# trace each chain from its scan_in port
set chains [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^scan_in\[}]]
set channel [open $out/${level}_scan.txt w]
puts $channel "# $top scan chains of $build/final.odb, each from its scan_in to its scan_out port"
puts $channel "# Every scan flop passes its bit on inverted (QN only); inverters counts the"
puts $channel "# inverting cells between the level's own flops."
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set traced [trace_chain $block $chain $block_chains]
  set lines {}
  set position 0
  foreach stage [dict get $traced stages] {
    lassign $stage kind inst index length
    if {$kind eq "flop"} {
      incr position
      lappend lines "$position [string map {\\ {}} [$inst getName]]"
    } else {
      lappend lines "[expr {$position + 1}]-[expr {$position + $length}] [$inst getName] chain $index of [file tail $::env(BLOCK_CHAINS)]"
      incr position $length
    }
  }
  set flops [dict get $traced flops]
  puts $channel "chain $chain scan_in\[$chain\] scan_out\[$chain\] flops $flops inverters [dict get $traced inverters]"
  puts $channel [join $lines \n]
  lappend lengths $flops
}
close $channel
puts "handoff: $chains scan chains of [join $lengths {, }] flops written"
