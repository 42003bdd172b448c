# memory path timing on the 1.4 top or on the gated top

source flow/egid_x28_gated/common.tcl

load_routed $::env(DB)
set block [ord::get_db_block]

# Give the worst slack of the paths to or from some pins in one scene.
proc worst_slack {scene side direction pins} {
  if {![llength $pins]} {
    return "-"
  }
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay $side -$direction $pins -format end -digits 1
  }
  if {[regexp {\s([-\d.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return "-"
}

# For each memory: setup at SS and hold at FF into its address, data and
# enable pins, setup and hold from its read data, and into the enable of
# each of its gates where the gates stand.
set out [open $::env(OUT) w]
puts $out "# memory paths on $::env(DB), written by flow/egid_x28_gated/memory_paths.tcl"
puts $out "# memory, group, setup at SS, hold at FF, functional mode (ps)"
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ni $memory_masters} continue
  set name [$inst getName]
  set wrapper [join [lrange [split $name .] 0 end-1] .]
  set inputs {}
  set enables {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" || [dict exists $gate_pins $pin]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs [get_pins $name/$pin]
    } elseif {$pin in {ren_in wen_in ce_in}} {
      lappend enables [get_pins $name/$pin]
    } else {
      lappend inputs [get_pins $name/$pin]
    }
  }
  set gate_enables [lmap gate [$block getInsts] {
    if {![string match $wrapper.u_*icg.u_cell [$gate getName]]} continue
    get_pins [$gate getName]/ENA
  }]
  foreach {group direction pins} [list "address and data" to $inputs enables to $enables \
      "read data" from $outputs "gate enables" to $gate_enables] {
    puts $out [format "%-24s %-18s %8s %8s" $name $group \
      [worst_slack func_ss max $direction $pins] [worst_slack func_ff min $direction $pins]]
  }
}
close $out
