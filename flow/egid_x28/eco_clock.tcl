# egid_x28 clock arrival at the top's registers, on the routed database
#
# The grade takes 1.1's place under the chip's clock tree, so its top's
# registers must see the clock within 5 ps of 1.1's mean arrival at SS,
# 363.6 ps (the integration notes, section Clock). The tree's and the
# global routes' stages balance the branches against one another, on
# estimated wires; where the routed tree lands in absolute terms moves by
# several picoseconds from one layout to the next: sign-off read the
# grade's first layout +2.6 ps from 1.1 at SS, and the second, timed as
# the port clock check times it on an extraction made with sign-off's
# settings, read +5.4 ps. So this step sets the arrival once the wires
# are routed and extracted (by the stage's own extraction): the padding
# buffer in front of the taps' hub, which every tap's registers and none of
# the tiles' share, takes the size of the trim list that brings the top's
# registers' mean arrival at SS nearest the aim. Only that buffer changes;
# it is placed again and its two nets are routed again.
source flow/egid/clock.tcl

# The top's registers: the rising-edge registers of the clock, without the
# tiles, the memories and the clock gates.
proc top_register_pins {} {
  set pins {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  return $pins
}

set block [ord::get_db_block]
set register_pins [top_register_pins]
set pads [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match clock_registers_pad_* [$inst getName]]} continue
  $inst getName
}]]
if {![llength $pads]} {
  error "eco clock: no padding buffer in front of the taps' hub"
}
set pad [$block findInst [lindex $pads end]]
set before [[$pad getMaster] getName]
set arrival [mean_arrival func_ss $register_pins]
puts [format "eco clock: %d registers at %.1f ps, aim %.1f ps, %s is %s" \
  [llength $register_pins] $arrival $clock_eco_arrival [$pad getName] $before]

# Try each size with the routed wires as extracted.
$pad setDoNotTouch 0
set best $before
set best_error [expr {abs($arrival - $clock_eco_arrival)}]
foreach cell $clock_trim_buffers {
  $pad swapMaster [[ord::get_db] findMaster $cell]
  set value [mean_arrival func_ss $register_pins]
  puts [format "eco clock: %s gives %.1f ps" $cell $value]
  if {abs($value - $clock_eco_arrival) < $best_error} {
    set best $cell
    set best_error [expr {abs($value - $clock_eco_arrival)}]
  }
}
$pad swapMaster [[ord::get_db] findMaster $best]
$pad setDoNotTouch 1

if {$best ne $before} {
  # Place the buffer again, and route its nets again: each is taken off a
  # pin and put back inside an incremental session, so that the global
  # router takes it up, and the detailed router goes on from what is left
  # of its wire.
  detailed_placement
  check_placement
  global_route -start_incremental
  set nets [list [[$pad findITerm A] getNet] [[$pad findITerm Y] getNet]]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  $pad setDoNotTouch 0
  foreach iterm [list [$pad findITerm A] [$pad findITerm Y]] {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/eco_clock_drc.rpt -verbose 1
  set faults [mend_routed_wiring]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  $pad setDoNotTouch 1
  if {$faults || [check_routed_wiring]} {
    error "eco clock: wiring faults after routing the padding buffer's nets"
  }
  extract_routed
}
set arrival [mean_arrival func_ss $register_pins]
puts [format "eco clock: %s is %s, the registers at %.1f ps" [$pad getName] $best $arrival]
