# plain constraints of a routed level

set top $::env(TOP)
set corner $::env(CORNER)
set helper [file normalize $::env(HELPER)]
suppress_message STA 1212

# Load the routed level and its sign-off parasitics at one corner, as
# sign-off times it, so that the helper picks the register that sign-off
# picks at that corner.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1

namespace eval ::plain {
  variable mark \x01object
  variable output {}
  variable block {}
  variable spaced 0
  variable broken 1
  variable recorded {}
  variable results {}
  variable chosen {}
  variable titles {}
}

# The commands that a plain file may hold, and the object queries that may
# appear in their arguments.
set ::plain::commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
  set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
  set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition
  set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance
  set_max_fanout set_max_transition set_min_capacitance set_port_fanout_number
  set_resistance set_timing_derate
}
set ::plain::queries {ports pins cells nets clocks lib_cells lib_pins libs}

# Stand for the objects of a query by its patterns. Each is a list of the
# mark, the query and the pattern, so that lists of them can be joined.
proc ::plain::objects {query args} {
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    error "get_$query $args: only a query by patterns can be written plainly"
  }
  lmap pattern [lindex $args 0] { list $::plain::mark $query $pattern }
}

proc ::plain::is_objects {word} {
  if {[catch { llength $word } count] || $count == 0} {
    return 0
  }
  foreach item $word {
    if {[catch { llength $item } length] || $length != 3 || [lindex $item 0] ne $::plain::mark} {
      return 0
    }
  }
  return 1
}

proc ::plain::format_word {word} {
  if {![is_objects $word]} {
    return [list $word]
  }
  set queries [lsort -unique [lmap item $word { lindex $item 1 }]]
  if {[llength $queries] != 1} {
    error "objects of several kinds in one argument: $queries"
  }
  set patterns [lmap item $word { lindex $item 2 }]
  if {[llength $patterns] == 1} {
    set patterns [lindex $patterns 0]
  }
  return "\[get_$queries [list $patterns]\]"
}

proc ::plain::record {command args} {
  lappend ::plain::recorded [join [concat $command [lmap word $args { format_word $word }]] " "]
  return ""
}

proc ::plain::propagated {} {
  lmap clock [all_clocks] {
    if {![$clock is_propagated]} continue
    get_name $clock
  }
}

# Take the helper's next answer, as the timer gave it in the same place.
# The helper propagates the clocks once their tree is built, and the plain
# file says so where it was asked.
proc ::plain::answer {command args} {
  set ::plain::results [lassign $::plain::results next]
  lassign $next called clocks words
  if {$called ne [concat $command $args]} {
    error "$command $args: the timer's next answer is for $called"
  }
  foreach clock $clocks {
    record set_propagated_clock [list [list $::plain::mark clocks $clock]]
  }
  return $words
}

# Record the helper's answers in the timer, each with its reference pin
# named, and return them unchanged.
proc ::plain::wrap_helper {} {
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands ::$command] eq ""} continue
    if {[info commands ::plain::helper_$command] ne ""} {
      rename ::plain::helper_$command {}
    }
    rename ::$command ::plain::helper_$command
    proc ::$command {args} [format {
      set before [::plain::propagated]
      set words [::plain::helper_%1$s {*}$args]
      set clocks [lmap clock [::plain::propagated] { if {$clock in $before} continue; set clock }]
      set named [lmap word $words {
        if {[string match *_p_Pin $word]} {
          lappend ::plain::chosen [get_full_name $word]
          list [list $::plain::mark pins [get_full_name $word]]
        } else {
          set word
        }
      }]
      lappend ::plain::results [list [concat %1$s $args] $clocks $named]
      return $words
    } $command]
  }
}

# the recorder, in an interpreter of its own
set ::plain::child [interp create -safe]
foreach query $::plain::queries {
  $::plain::child alias get_$query ::plain::objects $query
}
foreach command $::plain::commands {
  $::plain::child alias $command ::plain::record $command
}
foreach command {at_mean_arrival mean_clock_arrival} {
  $::plain::child alias $command ::plain::answer $command
}

# Comments go out with the first command of their block that writes a
# constraint. A block that none follows, such as a note on the sourced files
# or on a procedure of the helper, is left out.
proc ::plain::comment {line} {
  variable block
  variable broken
  if {$broken} {
    set block {}
    set broken 0
  }
  lappend block $line
}

proc ::plain::emit {lines {flush 0}} {
  variable output
  variable block
  variable spaced
  if {![llength $lines] && !($flush && [llength $block])} {
    return
  }
  if {$spaced && [llength $output]} {
    lappend output ""
  }
  set output [concat $output $block $lines]
  set block {}
  set spaced 0
}

# Run each command of a file in the timer and then in the recorder. A
# project file that it sources is read the same way, and the helper is
# sourced into the timer only.
proc ::plain::replay {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set command ""
  set title 1
  foreach line $lines {
    if {$command eq ""} {
      if {[regexp {^\s*#} $line]} {
        if {$title} {
          lappend ::plain::titles [string trim [string trimleft $line #]]
        } else {
          comment $line
        }
        continue
      }
      set title 0
      if {[string trim $line] eq ""} {
        set ::plain::spaced 1
        set ::plain::broken 1
        continue
      }
    }
    append command $line \n
    if {[info complete $command]} {
      run [string trim $command]
      set ::plain::broken 1
      set command ""
    }
  }
  if {$command ne ""} {
    error "$file ends inside a command"
  }
}

proc ::plain::run {command} {
  if {[regexp {^source\s+(\S+)$} $command -> file]} {
    if {[file normalize $file] eq $::helper} {
      uplevel #0 [list source $file]
      wrap_helper
      return
    }
    if {[file pathtype $file] ne "relative"} {
      error "$file lies outside the project and is not the helper"
    }
    emit {} 1
    replay $file
    return
  }
  uplevel #0 $command
  set ::plain::recorded {}
  $::plain::child eval $command
  emit $::plain::recorded
}

# Replay the mode's constraints from the project's root, as sign-off reads
# them, and demand the timer's answers used up and a tree found.
sta::redirect_string_begin
set failed [catch { ::plain::replay $::env(SDC) } result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "replaying $::env(SDC) fails: $result"
}
if {[regexp {Warning|Error} $messages]} {
  error "replaying $::env(SDC) gives warnings"
}
if {[llength $::plain::results]} {
  error "the recorder did not use the timer's answers [lmap result $::plain::results { lindex $result 0 }]"
}
if {![llength $::plain::chosen]} {
  error "the helper found no clock tree, so no reference pin"
}
set chosen [lsort -unique $::plain::chosen]

# write the file with its header
set digest(def) [lindex [exec sha256sum $::env(DEF)] 0]
set digest(spef) [lindex [exec sha256sum $::env(SPEF)] 0]
set channel [open $::env(OUT) w]
puts $channel "# [lindex $::plain::titles 0] at $corner, plain constraints"
puts $channel "#"
puts $channel "# Generated by scripts/plain_sdc.tcl from $::env(SDC) and the"
puts $channel "# files that it sources, for the routed layout and its sign-off parasitics"
puts $channel "# below. Do not edit, since the reference pin holds for this layout and"
puts $channel "# corner only."
puts $channel "#"
puts $channel "#   layout      $::env(DEF)"
puts $channel "#               sha256 $digest(def)"
puts $channel "#   parasitics  $::env(SPEF_SOURCE)"
puts $channel "#               sha256 $digest(spef)"
puts $channel "#   reference   [join $chosen {, }]"
puts $channel "#"
puts $channel "# Times are in ps and loads in fF. Every port delay counts from the clock at"
puts $channel "# the reference pin, the register whose clock arrival at $corner lies nearest"
puts $channel "# the mean of the level's registers."
puts $channel ""
puts $channel [join $::plain::output \n]
close $channel
puts "plain sdc: $::env(OUT) written, [llength [lsearch -all -regexp $::plain::output {^[a-z]}]] constraints, reference [join $chosen {, }]"
