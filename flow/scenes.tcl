# modes and corners

# Load a stage's database with both corners' libraries and every mode's
# constraints, so that repairs see setup at SS and hold at FF in each mode.
# The constraints are read with the clock tree taken as built when built is
# 1, so that port budgets count from the mean arrival at the registers.
proc load_scenes {stage built} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
  }
  set_dont_use $::env(DONT_USE)
  read_db $::build/$stage.odb
  foreach {mode file} $::modes {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $::env(LIB_FILES)
    define_scene ${mode}_ff -mode $mode -liberty $::env(FAST_LIB_FILES)
  }
  source $::platform/setRC.tcl
  set ::clock_tree_built $built
  read_modes
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {$::env(TIMING_HOOK) ne ""} {
    source $::env(TIMING_HOOK)
  }
}

# Read each mode's constraints, and stop on any warning while reading them.
# The note that a mode has several scenes (STA-1556) is expected here.
proc read_modes {} {
  foreach {mode file} $::modes {
    with_output_to_variable messages { read_sdc -mode $mode $file }
    puts -nonewline $messages
    regsub -all -line {^.*STA-1556.*$} $messages {} messages
    if {[regexp {WARNING|ERROR} $messages]} {
      error "reading $file gives warnings"
    }
  }
}

# Stop on an unconstrained endpoint, an unclocked register, a loop or a port
# without a delay in any mode.
proc check_modes {} {
  foreach {mode file} $::modes {
    set_mode $mode
    with_output_to_variable report { check_setup -verbose }
    if {[regexp {Warning|Error} $report]} {
      puts $report
      error "check_setup finds gaps in $file"
    }
  }
  set_mode [lindex $::modes 0]
  puts "constraints: check_setup clean in [dict keys $::modes]"
}

# Give the mean latency and the skew of the clock at the register clock pins
# of one scene, each register taken midway between its early and late
# arrival so that the derates cancel, as the port budgets count them.
proc clock_spread {scene} {
  set latencies {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {[regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      lappend latencies [expr {($early + $late) / 2.0}]
    }
  }
  set count [llength $latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  list $count $mean $low $high
}

# Give the worst slack and the sum of the failing slacks of one scene, on
# the setup (max) or the hold (min) side.
proc scene_slack {scene side} {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay $side -group_path_count 1 -format end -digits 1
  }
  set worst [expr {[regexp {\s([-\d.]+) \((?:MET|VIOLATED)\)} $text -> slack] ? $slack : "nan"}]
  set check [dict get {max -max_delay min -min_delay} $side]
  with_output_to_variable text {
    report_check_types -scenes $scene $check -violators -format end -digits 1
  }
  set total 0.0
  foreach {line slack} [regexp -all -inline {\s([-\d.]+) \(VIOLATED\)} $text] {
    set total [expr {$total + $slack}]
  }
  list $worst $total
}

# Write setup, hold and clock figures of every scene to the stage's report.
proc report_scenes {stage} {
  set file $::build/reports/$stage.scenes.rpt
  set channel [open $file w]
  set head [format "%-9s %8s %9s %8s %9s %8s %8s %8s %6s" \
    scene WNS TNS hold "hold TNS" latency min max skew]
  puts $head
  puts $channel "$head\n(ps; latency and skew at the register clock pins, midway between early and late)"
  foreach {mode sdc} $::modes {
    foreach corner {ss ff} {
      set scene ${mode}_$corner
      lassign [scene_slack $scene max] setup tns
      lassign [scene_slack $scene min] hold hold_tns
      lassign [clock_spread $scene] count mean low high
      set line [format "%-9s %8.1f %9.1f %8.1f %9.1f %8.1f %8.1f %8.1f %6.1f" \
        $scene $setup $tns $hold $hold_tns $mean $low $high [expr {$high - $low}]]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}
