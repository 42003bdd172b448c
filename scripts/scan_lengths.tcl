# scan chain lengths of a finished layout

source scripts/scan_trace.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# the hardened blocks' chain lengths, one chain a line
set block_chains {}
set channel [open $::env(BLOCK_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  dict set block_chains [dict size $block_chains] [lindex $line 2]
}
close $channel

# Trace every chain. Every scan flop passes its bit on inverted, which the
# shift bench knows from the length; other inverters must cancel.
set chains [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] { $bterm getName }] {^scan_in\[}]]
set arguments {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set traced [trace_chain $block $chain $block_chains]
  set flops [dict get $traced flops]
  set inverters [dict get $traced inverters]
  puts "scan: chain $chain of $flops flops, $inverters inverters between them"
  if {$inverters % 2} {
    error "scan chain $chain has an odd count of inverters, $inverters"
  }
  lappend arguments +length$chain=$flops
}
set channel [open $::env(OUT) w]
puts $channel [join $arguments \n]
close $channel
