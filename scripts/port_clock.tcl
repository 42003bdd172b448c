# clock arrival at the port registers and output hold

# Load the top as sign-off times it: its routed netlist and parasitics, the
# tiles and memories by their timing views, and the functional constraints
# with the clock tree taken as built.
set corner $::env(CORNER)
suppress_msg 1212
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "port clock: $::env(TOP) at $corner under $::env(SDC)"

# Give the rising clock arrival at a pin, midway between early and late.
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Collect the clock's sinks: the rising-edge registers, with the tiles,
# memories and clock gates left out as the tree's own sinks are.
set sinks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set gate 1
    }
  }
  if {$gate} continue
  dict set sinks [get_full_name $pin] [arrival $pin]
}
if {![dict size $sinks]} {
  error "no register of clk has a clock arrival"
}

# Find the port registers: those that capture a timed path from an input,
# and those that start a path to an output.
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set ports {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_check]} {
    dict set ports [get_full_name [[$end target_clk_path] pin]] 1
  }
}
foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
  dict set ports [get_full_name $pin] 1
}
set port_times [dict values [dict filter $sinks script {pin time} { dict exists $ports $pin }]]
if {![llength $port_times]} {
  error "no port register found"
}

# Find the worst hold slack at any output port.
set worst ""
foreach end [find_timing_paths -to $outputs -path_delay min -group_path_count 100 -endpoint_path_count 1] {
  set slack [sta::time_sta_ui [$end slack]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_port [get_full_name [$end pin]]
  }
}
if {$worst eq ""} {
  error "no hold path to an output"
}

# Report the figures.
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set sink_mean [mean [dict values $sinks]]
set port_mean [mean $port_times]
set port_off [tcl::mathfunc::max {*}[lmap time $port_times { expr {abs($time - $sink_mean)} }]]
set report [open $::env(OUT) w]
proc show {line} {
  puts $line
  puts $::report $line
}
show "port clock at $corner (ps, midway between early and late arrival)"
show [format "%-15s %6s %8s" figure pins value]
show [format "%-15s %6d %8.1f" registers [dict size $sinks] $sink_mean]
show [format "%-15s %6d %8.1f" port_registers [llength $port_times] $port_mean]
show [format "%-15s %6s %8.1f" port_offset "" $port_off]
show [format "%-15s %6s %8.1f  %s" output_hold "" $worst $worst_port]
close $report

# Hold the registers' mean arrival to the release's figure, the port
# registers' to the same check on the release's layout, and the output hold
# slack to its floor, where each is given.
set failures {}
if {[info exists ::env(ARRIVAL)]} {
  set shift [expr {$sink_mean - $::env(ARRIVAL)}]
  puts [format "port clock: registers' mean %.1f ps, %+.1f ps from %.1f, at most %.1f" \
    $sink_mean $shift $::env(ARRIVAL) $::env(MAX_ARRIVAL_SHIFT)]
  if {abs($shift) > $::env(MAX_ARRIVAL_SHIFT)} {
    lappend failures [format "registers' mean %+.1f ps from %.1f" $shift $::env(ARRIVAL)]
  }
}
if {[info exists ::env(REFERENCE)]} {
  set channel [open $::env(REFERENCE)]
  set text [read $channel]
  close $channel
  if {![regexp -line {^port_registers\s+\d+\s+([-\d.]+)} $text -> reference]} {
    error "no port registers' figure in $::env(REFERENCE)"
  }
  set shift [expr {$port_mean - $reference}]
  puts [format "port clock: port registers' mean %.1f ps, %+.1f ps from %.1f in %s, at most %.1f" \
    $port_mean $shift $reference $::env(REFERENCE) $::env(MAX_ARRIVAL_SHIFT)]
  if {abs($shift) > $::env(MAX_ARRIVAL_SHIFT)} {
    lappend failures [format "port registers' mean %+.1f ps from %.1f" $shift $reference]
  }
}
if {[info exists ::env(MIN_OUTPUT_HOLD)]} {
  puts [format "port clock: output hold slack %.1f ps at %s, at least %.1f" $worst $worst_port $::env(MIN_OUTPUT_HOLD)]
  if {$worst < $::env(MIN_OUTPUT_HOLD)} {
    lappend failures [format "output hold slack %.1f ps at %s" $worst $worst_port]
  }
}
if {[llength $failures]} {
  error "port clock at $corner: [join $failures {, }]"
}
puts "port clock: figures at $corner within limits"
