# port timing of a level or of its timing model

set top $::env(TOP)
set corner $::env(CORNER)
set source $::env(SOURCE)
suppress_msg 1212

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Link the routed netlist, or a wrapper that holds the model as its one cell.
# The wrapper takes its ports from the routed netlist's header.
if {$source eq "layout"} {
  read_verilog $::env(NETLIST)
  link_design $top
} else {
  set netlist [open $::env(NETLIST)]
  set header {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(wire|assign|endmodule)\M} $line]} break
    if {[regexp {^\s*\w+\s+\S+\s*\(} $line] && ![regexp {^\s*module\M} $line]} break
    append header $line\n
  }
  close $netlist
  if {![regexp {^\s*module\s+(\S+)\s*\(([^;]*)\);(.*)$} $header -> module ports declarations]} {
    error "no module header in $::env(NETLIST)"
  }
  set ports [lmap port [split $ports ,] { string trim $port }]
  set connections [lmap port $ports { format ".%s(%s)" $port $port }]
  set wrapper $::env(OUT).wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${top}_model ([join $ports {, }]);"
  puts $channel [string trim $declarations]
  puts $channel "$top u_model ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${top}_model
}

read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {$source eq "layout"} {
  read_spef $::env(SPEF)
}
set period [get_property [get_clocks clk] period]
puts "port timing: $top $source at $corner"

# Tell whether a path passes a memory, whose Liberty is typical only.
proc through_memory {path_end} {
  foreach pin [[$path_end path] pins] {
    # Skip the clock port, whose query gives every cell on its net.
    if {[$pin is_top_level_port]} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [string match fake* [get_property $cell ref_name]]} {
      return 1
    }
  }
  return 0
}

set out [open $::env(OUT) w]
puts $out "# $top $source at $corner, times in ps"
puts $out "port\tfigure\tvalue\tmemory"

# Take the internal period before the ports get delays, so that the worst
# path is one between registers or memories.
set worst [find_timing_paths -path_delay max]
if {$source eq "layout"} {
  if {![llength $worst]} {
    error "no path between registers"
  }
  set slack [sta::time_sta_ui [$worst slack]]
  puts $out [format "-\tmin_period\t%.2f\t%d" [expr {$period - $slack}] [through_memory $worst]]
}

# Give every port a zero delay from the clock.
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

# Find the ports with a path to or from a memory.
set memory_ports {}
set memories [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"]
if {[llength $memories]} {
  set paths [concat \
    [find_timing_paths -from [all_inputs -no_clocks] -to $memories -path_delay min_max \
       -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -from $memories -to [all_outputs] -path_delay min_max \
       -group_path_count 100000 -endpoint_path_count 1]]
  foreach path_end $paths {
    foreach pin [list [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]] {
      if {[llength [get_ports -quiet $pin]]} {
        lappend memory_ports $pin
      }
    }
  }
}
puts "port timing: [llength [lsort -unique $memory_ports]] ports with paths to or from a memory"

# Read a port's worst slack on one side for one edge at the port, or
# nothing for a port without paths. The timer gives such a port a slack of 0
# or none, so a zero slack is confirmed by a path search.
proc port_slack {object side edge direction} {
  set slack [get_property $object slack_${side}_$edge]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  if {$slack == 0 && ![llength [find_timing_paths -$direction $object -path_delay $side]]} {
    return ""
  }
  return $slack
}

# Write one figure of each port for each edge: an input's setup is the
# period less its slack and its hold the negative of its early slack, an
# output's clock to output is its arrival.
foreach {ports figures direction} {
  inputs {setup max hold min} from
  outputs {clock_to_output_max max clock_to_output_min min} to
} {
  if {$ports eq "inputs"} {
    set objects [all_inputs -no_clocks]
  } else {
    set objects [all_outputs]
  }
  foreach port [lsort -dictionary [lmap object $objects { get_full_name $object }]] {
    foreach {figure side} $figures {
      foreach edge {rise fall} {
        set slack [port_slack [get_ports $port] $side $edge $direction]
        if {$slack eq ""} {
          puts $out "$port\t${figure}_$edge\tuntimed\t0"
          continue
        }
        if {$side eq "max"} {
          set value [expr {$period - $slack}]
        } else {
          set value [expr {$direction eq "from" ? -$slack : $slack}]
        }
        puts $out [format "%s\t%s_%s\t%.2f\t%d" $port $figure $edge $value [expr {$port in $memory_ports}]]
      }
    }
  }
}
close $out
puts "port timing: [llength [all_inputs -no_clocks]] inputs and [llength [all_outputs]] outputs written to $::env(OUT)"
