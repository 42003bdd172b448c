# port timing of a routed level under one constraint file

set top $::env(TOP)
set form $::env(FORM)
suppress_message STA 1212

# Load the routed level and its sign-off parasitics the way sign-off does,
# and read the parasitics again after the constraints, because a load set
# after an arrival was asked for is timed wrongly until then.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1

# A plain file may name nothing outside itself.
set sdc [file normalize $::env(SDC)]
set channel [open $sdc]
foreach line [split [read $channel] \n] {
  if {$form eq "plain" && ![regexp {^\s*#} $line] &&
      [regexp {^\s*(source|include)\s|at_mean_arrival|mean_clock_arrival} $line]} {
    error "$::env(SDC) is not plain: $line"
  }
}
close $channel

# Read the constraints at the global level from the folder given, so that a
# file that sources another by a relative path finds it only there, and
# stop on any warning.
set here [pwd]
cd $::env(SDC_FOLDER)
sta::redirect_string_begin
set failed [catch { uplevel #0 [list source $sdc] } result]
set messages [sta::redirect_string_end]
cd $here
puts -nonewline $messages
if {$failed} {
  error "reading $::env(SDC) fails: $result"
}
if {[regexp {Warning|Error} $messages]} {
  error "reading $::env(SDC) gives warnings"
}
puts "sdc timing: $top, $form form $::env(SDC) read from $::env(SDC_FOLDER)"

# write the constraints as the timer holds them
write_sdc -no_timestamp -digits 6 $::env(OUT_SDC)

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF)

proc ps {time} {
  format %.4f [sta::time_sta_ui $time]
}

set out [open $::env(OUT) w]
puts $out "# $top under $::env(SDC), times in ps"
puts $out "port\tfigure\tarrival\trequired\tslack\tother end"

# worst slacks inside the level
foreach {figure side} {setup max hold min} {
  puts $out "-\tworst_$figure\t-\t-\t[ps [sta::worst_slack_cmd $side]]\t-"
}

# Write the worst path from each input and to each output, for each edge at
# the port and each side.
set count 0
foreach {objects direction} [list [all_inputs -no_clocks] from [all_outputs] to] {
  foreach port [lsort -dictionary [lmap object $objects { get_full_name $object }]] {
    foreach side {max min} {
      foreach edge {rise fall} {
        set paths [find_timing_paths -${edge}_$direction [get_ports $port] -path_delay $side]
        if {![llength $paths]} {
          puts $out "$port\t${side}_$edge\tuntimed\t-\t-\t-"
          continue
        }
        set path_end [lindex $paths 0]
        set other [expr {$direction eq "from" ? [$path_end pin] : [get_property $path_end startpoint]}]
        puts $out [join [list $port ${side}_$edge [ps [$path_end data_arrival_time]] \
          [ps [$path_end data_required_time]] [ps [$path_end slack]] [get_full_name $other]] \t]
        incr count
      }
    }
  }
}
close $out
puts "sdc timing: $count port paths written to $::env(OUT)"
