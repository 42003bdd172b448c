# abstract and timing views

source flow/common.tcl

set corner $::env(CORNER)
set source $::env(VIEWS_SOURCE)
set views $build/views
file mkdir $views

# Read one corner's libraries only. With several corners loaded every view
# would get the slow corner's clock to output.
read_libraries
read_db $build/$source.odb
read_sdc $::env(VIEWS_SDC)
source $platform/setRC.tcl
if {$::env(VIEWS_HOOK) ne ""} {
  source $::env(VIEWS_HOOK)
}

# Time the clock through its tree once one is built, else keep it ideal.
set tree 0
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock_pin]]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} continue
  set master [get_lib_cells -of_objects $cell]
  if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
    set tree 1
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

# Take routed wires from extraction, else estimate them from the placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/${top}_$corner.spef
  read_spef $views/${top}_$corner.spef
} else {
  estimate_parasitics -placement
}
puts "views: $source at $corner, clock [expr {$tree ? "propagated" : "ideal"}],\
  wires [expr {$routed ? "extracted" : "estimated"}]"

# write the timing model
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# Count the flops of one scan chain, following it through buffers from its
# scan_in port to its scan_out port.
proc chain_length {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    set next {}
    set ends 0
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          set ends 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next $inst
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst getFirstOutput] getNet]
        }
      }
    }
    if {$ends && ![llength $next]} {
      return $length
    }
    if {[llength $next] != 1} {
      error "scan chain $chain breaks after $length flops"
    }
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
}

# The abstract and the chain lengths are the same at every corner, so the
# slow session writes them.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef

  set chains [llength [get_ports scan_in*]]
  set channel [open $views/${top}_chains.txt w]
  puts $channel "# $top scan chains of $build/$source.odb, written by flow/views.tcl"
  for {set chain 0} {$chain < $chains} {incr chain} {
    puts $channel "scan_in\[$chain\] scan_out\[$chain\] [chain_length $chain]"
  }
  close $channel
  puts "views: $chains scan chains written"
}
