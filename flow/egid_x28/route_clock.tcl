# egid_x28 clock branches on the global routes
#
# The 1.x step evens out the branches by the size of each branch's last
# buffer only. In the grade's first layout that left the branches 18.4 ps
# apart on the global routes (column_1 earliest, east and tiles_0 latest),
# and sign-off's taps 22.0 ps apart, over the 20 ps target: the tree's stage
# balances them on wires estimated from the placement, and the routed
# branches run longer than that estimate, the more so the farther a branch
# runs from the hub. The global routes gave the branches' order at sign-off.
#
# So the grade's step, after the 1.x one, sizes the other buffers of each
# branch that is still off the branches' mean: first the chain's buffers
# and the padding, from the hub outward, then the last buffer again, each to
# the size that brings the branch's last buffer's output nearest its aim.
# The chain's buffers each drive up to 120 um of wire, so they keep sizes of
# BUFx8 and up. The aim is the branches' mean, so the branches that take the
# port registers (the edge bands and the columns) keep their mean arrival
# near where the tree put it.
source flow/egid/clock.tcl

set slow_view [tile_liberty $env(LIB_FILES)]
set fast_view [tile_liberty $env(FAST_LIB_FILES)]
set estimate {estimate_parasitics -global_routing}
trim_branches func_ss $slow_view $estimate mean

# Give a branch's buffers ahead of its last one, from the hub outward: the
# chain's buffers by number, then the padding in front of the last buffer,
# whose numbers count toward it.
proc branch_buffers {branch last} {
  set chain {}
  set padding {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $last} continue
    if {[regexp "^clock_${branch}_(\\d+)\$" [$inst getName] -> index]} {
      lappend chain [list $index $inst]
    } elseif {[regexp "^clock_${branch}_pad_(\\d+)\$" [$inst getName] -> index]} {
      lappend padding [list $index $inst]
    }
  }
  concat [lmap entry [lsort -integer -index 0 $chain] { lindex $entry 1 }] \
    [lmap entry [lsort -integer -decreasing -index 0 $padding] { lindex $entry 1 }]
}

set all_sizes $clock_trim_buffers
for {set round 1} {$round <= $clock_route_rounds} {incr round} {
  set latencies [branch_latencies func_ss $slow_view]
  set values [dict values $latencies]
  set target [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "route clock: round %d, branches %.1f ps apart, aim %.1f ps" $round $spread $target]
  if {$spread <= $clock_route_spread} break
  set sized 0
  dict for {branch last} [branch_ends] {
    set shift [expr {$target - [dict get $latencies $branch]}]
    if {abs($shift) <= $clock_route_tolerance} continue
    set pin [get_pins [$last getName]/Y]
    set aim [expr {[clock_arrival func_ss $pin] + $shift}]
    foreach inst [concat [branch_buffers $branch $last] [list $last]] {
      set before [[$inst getMaster] getName]
      set clock_trim_buffers [expr {$inst eq $last || [string match *_pad_* [$inst getName]]
        ? $all_sizes : $clock_route_chain_buffers}]
      trim_buffer $inst $pin $aim func_ss $estimate
      if {[[$inst getMaster] getName] ne $before} {
        puts "route clock: [$inst getName] $before to [[$inst getMaster] getName]"
        incr sized
      }
      if {abs([clock_arrival func_ss $pin] - $aim) <= $clock_route_tolerance} break
    }
  }
  set clock_trim_buffers $all_sizes
  if {$sized == 0} break
}
report_branches $build/reports/groute.branches.rpt $slow_view $fast_view
