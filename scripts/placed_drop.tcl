# supply drop of a placed top

# The routed design's drop is sign-off's. This estimate comes before
# routing, so that the grid can change before the detailed router runs.
# each instance takes its power from a reference run's list where its name
# is found there, scaled by the clock ratio, and every other cell the
# reference's mean power per unit of cell area. Each copy of the hardened
# block takes the power of its own sign-off run. The sources are the bump
# points of the sign-off configuration.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set volts 0.7

# Give M8 and M9, which the technology LEF leaves without resistance, that
# of M7, whose straps have the same kind of metal in the kit.
set m7 [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $m7
}

# read the reference powers
set scale $::env(POWER_SCALE)
set reference [dict create]
set channel [open $::env(REFERENCE_POWER)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set reference $name [list $cell $total]
}
close $channel

# Find the mean power per um2 of the reference's standard cells, without
# fillers, macros and blocks.
set cell_power 0.0
set cell_area 0.0
dict for {name entry} $reference {
  lassign $entry cell total
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || [$master isBlock] || [string match *FILL* $cell] ||
      [string match DECAP* $cell] || [string match TAP* $cell]} continue
  set cell_power [expr {$cell_power + $total}]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set density [expr {$cell_power / $cell_area}]
puts [format "drop: reference cells %.2f mW over %.0f um2, %.4f mW/um2" \
  [expr {1e3 * $cell_power}] $cell_area [expr {1e3 * $density}]]

# set each instance's power
set named 0
set estimated 0
set blocks 0
set total 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match *FILL* [$master getName]] || [string match DECAP* [$master getName]] ||
      [string match TAP* [$master getName]]} continue
  if {[$master getName] eq $::env(BLOCK)} {
    set watts $::env(BLOCK_POWER)
    incr blocks
  } elseif {[dict exists $reference $name]} {
    set watts [expr {$scale * [lindex [dict get $reference $name] 1]}]
    incr named
  } elseif {[$master isBlock]} {
    error "no reference power for the block $name"
  } else {
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    set watts [expr {$scale * $density * $area}]
    incr estimated
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
}
puts [format "drop: %.1f mW in all, %d blocks at %.2f mW, %d instances by name, %d by cell area" \
  [expr {1e3 * $total}] $blocks [expr {1e3 * $::env(BLOCK_POWER)}] $named $estimated]

# read the bump points of each net
set channel [open $::env(BUMPS)]
set sources [dict create]
set net {}
while {[gets $channel line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[} $line -> net]} continue
  if {$net ne "" && [regexp {^\s*\["(\w+)", ([-\d.]+), ([-\d.]+)\]} $line -> layer x y]} {
    dict lappend sources $net [list $x $y]
  } elseif {[regexp {^\]} $line]} {
    set net {}
  }
}
close $channel

# write the bump points as sources of each net and solve it
set worst 0.0
foreach net {VDD VSS} {
  set file $::env(OUT_DIR)/$net.vsrc
  set channel [open $file w]
  if {![dict exists $sources $net]} {
    error "no bump points of $net in $::env(BUMPS)"
  }
  foreach point [dict get $sources $net] {
    lassign $point x y
    puts $channel [format "%.3f, %.3f, 1.2, %s" $x $y [expr {$net eq "VDD" ? $volts : 0}]]
  }
  close $channel
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0}]
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(OUT_DIR)/$net.voltage.csv

  # take the worst pin from the voltage file
  set channel [open $::env(OUT_DIR)/$net.voltage.csv]
  gets $channel
  set drop 0.0
  set where {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set voltage [lindex $fields end]
    set here [expr {$net eq "VDD" ? $volts - $voltage : $voltage}]
    if {$here > $drop} {
      set drop $here
      set where [lrange $fields 0 4]
    }
  }
  close $channel
  set percent [expr {100.0 * $drop / $volts}]
  puts [format "drop: %s %.2f %% (%.1f mV) at %s" $net $percent [expr {1e3 * $drop}] [join $where { }]]
  set worst [expr {max($worst, $percent)}]
}
puts [format "drop: worst %.2f %% of the supply, at most %.2f" $worst $::env(DROP_LIMIT)]
if {$worst > $::env(DROP_LIMIT)} {
  error [format "estimated drop %.2f %% over %.2f %%" $worst $::env(DROP_LIMIT)]
}
