# scan chain tracing

# Follow a chain's data from a net through buffers and inverters to the next
# scan inputs: flops' SI pins, scan_in pins of blocks, and the chain's
# scan_out port. Each is returned with the count of inverters on its way.
proc next_stages {net chain} {
  set stages {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverters]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        lappend stages [list port $bterm $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend stages [list flop $inst $inverters]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend stages [list block $inst $inverters $index]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst getFirstOutput] getNet] \
          [expr {$inverters + [string match INV* $master]}]
      }
    }
  }
  return $stages
}

# Trace one chain from its scan_in port to its scan_out port. Give a dict
# of its stages in order (each {flop INST} or {block INST CHAIN LENGTH}),
# its length in flops, blocks' chains included, and its inverters.
proc trace_chain {block chain block_chains} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set flops 0
  set inverters 0
  while 1 {
    set stages [next_stages $net $chain]
    set inputs [lsearch -all -inline -not -index 0 $stages port]
    if {![llength $inputs] && [llength $stages] == 1} {
      incr inverters [lindex $stages 0 2]
      break
    }
    if {[llength $inputs] != 1} {
      error "scan chain $chain breaks after $flops flops: [llength $inputs] next stages"
    }
    lassign [lindex $inputs 0] kind inst parity index
    incr inverters $parity
    if {$kind eq "flop"} {
      incr flops
      lappend order [list flop $inst]
      set net [[$inst getFirstOutput] getNet]
    } else {
      if {![dict exists $block_chains $index]} {
        error "scan chain $chain enters [$inst getName] at chain $index, whose length is not known"
      }
      set length [dict get $block_chains $index]
      lappend order [list block $inst $index $length]
      incr flops $length
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    }
  }
  dict create stages $order flops $flops inverters $inverters
}
