# layout check against the floorplan and scan targets

set level $::env(LEVEL)
set stage $::env(STAGE)
source flow/$level/config.tcl
source flow/pins.tcl

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Read the open items of this level and stage from signoff/pending. Rows
# whose key starts with check_layout. are this script's, as
# check_layout.LEVEL.STAGE.ITEM followed by the reason. Rows of other keys
# belong to the sign-off command or to other scripts.
set stages {floorplan place final}
set pending {}
set open_items {}
if {[file exists signoff/pending]} {
  if {[catch {
    set channel [open signoff/pending]
    set text [read $channel]
    close $channel
  } problem]} {
    puts "FAIL pending: signoff/pending cannot be read ($problem)"
    exit 1
  }
  foreach line [split $text \n] {
    set line [string trim $line]
    if {![string match check_layout.* $line]} continue
    if {![regexp {^check_layout\.(\w+)\.(\w+)\.(\w+)\s+(\S.*)$} $line -> row_level row_stage item reason] ||
        ![file exists flow/$row_level/config.tcl] || $row_stage ni $stages} {
      puts "FAIL pending: row '$line' is not check_layout.LEVEL.STAGE.ITEM of a known level and stage, with a reason"
      incr failures
      continue
    }
    if {$row_level ne $level || $row_stage ne $stage} continue
    if {[dict exists $pending $item]} {
      puts "FAIL pending: check_layout.$level.$stage.$item listed twice"
      incr failures
    }
    dict set pending $item $reason
  }
}

# A failed item that signoff/pending lists is printed as open and does not
# count as a failure.
proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } elseif {[dict exists $::pending $name]} {
    puts "OPEN $name: $detail (check_layout.$::level.$::stage.$name in signoff/pending: [dict get $::pending $name])"
    dict set ::open_items $name 1
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Fail on every pending row under which nothing failed, since a row that
# is met must be removed, and end with the verdict.
proc finish {} {
  foreach name [dict keys $::pending] {
    if {![dict exists $::open_items $name]} {
      puts "FAIL pending: nothing fails under check_layout.$::level.$::stage.$name, so its row must be removed"
      incr ::failures
    }
  }
  if {$::failures} {
    puts "layout check: $::failures failed"
    exit 1
  }
  if {[dict size $::open_items]} {
    puts "layout check: passed with [dict size $::open_items] open in signoff/pending"
  } else {
    puts "layout check: all passed"
  }
  exit 0
}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc inst_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight]}
}

# The top partition, with its tiles and spine, has checks of its own.
if {[info exists spine_macros]} {
  source scripts/check_layout_top.tcl
}

# utilization: cells, taps and macros over the core, fillers left out
set area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set area [expr {$area + [inst_area $inst]}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
if {$stage eq "floorplan"} {
  set passed [expr {abs($utilization - $core_utilization) <= 0.01}]
  result utilization $passed [format "%.1f %% at the floorplan, target %.1f %%" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
} elseif {$stage eq "final"} {
  set passed [expr {$utilization <= $max_final_utilization}]
  result utilization $passed [format "%.1f %% after routing, at most %.1f %%" \
    [expr {100 * $utilization}] [expr {100 * $max_final_utilization}]]
} else {
  set passed [expr {$utilization <= $max_place_utilization}]
  result utilization $passed [format "%.1f %% after placement, at most %.1f %%" \
    [expr {100 * $utilization}] [expr {100 * $max_place_utilization}]]
}

# keep-outs: every cell inside the core and outside the listed boxes
set outside {}
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    if {$stage ne "floorplan"} {
      lappend outside "[$inst getName] (unplaced)"
    }
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  if {[[$inst getMaster] isBlock]} continue
  foreach keepout $keepouts {
    lassign [lmap value $keepout { expr {round($value * $dbu)} }] x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend blocked [$inst getName]
    }
  }
}
result keepouts [expr {![llength $outside] && ![llength $blocked]}] \
  [format "%d cells outside the core, %d in %d keep-outs %s" [llength $outside] [llength $blocked] \
    [llength $keepouts] [lrange [concat $outside $blocked] 0 4]]

# SLVT share: cells of the SLVT library over all cells, taps and fillers
# left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] eq $tap_cell} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
result slvt_share [expr {$share <= $max_slvt_share}] [format "%d of %d cells SLVT (%.1f %%), at most %.0f %%" \
  $slvt $cells [expr {100 * $share}] [expr {100 * $max_slvt_share}]]

# pin sides, layer and order
set expected [concat {*}[lmap entry $pins_west { expand_pins $entry }] [list $clock_pin] \
  {*}[lmap entry $pins_east { expand_pins $entry }]]
set horizontal [expr {$pin_edge in {south north}}]
set wrong {}
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side [dict get [list south [expr {[$box yMin] == [$die yMin]}] \
    north [expr {[$box yMax] == [$die yMax]}] \
    west [expr {[$box xMin] == [$die xMin]}] \
    east [expr {[$box xMax] == [$die xMax]}]] $pin_edge]
  if {!$side || $layer ne $pin_layer} {
    lappend wrong "$name on $layer at ([microns [$box xMin]], [microns [$box yMin]])"
  }
  set along [expr {$horizontal ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
  lappend placed [list $along $name]
}
set order [lmap item [lsort -integer -index 0 $placed] { lindex $item 1 }]
result pin_sides [expr {![llength $wrong]}] \
  "[llength $placed] pins, [llength $wrong] off the $pin_edge edge or $pin_layer [lrange $wrong 0 4]"
set verdict [expr {$order eq $expected ? "as listed" : "differs from the list"}]
result pin_order [expr {$order eq $expected}] "order along the $pin_edge edge $verdict"
set clock_box [lindex [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBoxes] 0]
if {$horizontal} {
  set offset [expr {([$clock_box xMin] + [$clock_box xMax] - [$die xMin] - [$die xMax]) / 2.0}]
} else {
  set offset [expr {([$clock_box yMin] + [$clock_box yMax] - [$die yMin] - [$die yMax]) / 2.0}]
}
result clock_pin [expr {abs($offset) <= $pin_pitch * $dbu / 2}] \
  "$clock_pin [microns $offset] um from the middle of the edge"

# macro orientation
set macros 0
set turned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {[$inst getOrient] ni $macro_orientations} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
result macro_orientation [expr {![llength $turned]}] \
  "$macros macros, [llength $turned] not in {$macro_orientations} [lrange $turned 0 4]"

# scan chains: follow each from scan_in to scan_out
if {$stage eq "floorplan"} {
  set scan_chains 0
}
set scan_masters [dict values $scan_flops]
set plain_masters [dict keys $scan_flops]
set flops {}
set plain {}
# Spare flops (spare_*) stay off the chains, since each chain's length and
# inversion are fixed for integration, so the chain and scan enable checks
# leave them out.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$master in $scan_masters} {
    dict set flops [$inst getName] 0
  } elseif {$master in $plain_masters} {
    lappend plain [$inst getName]
  }
}
# What a net reaches through buffers and inverters: the flops whose SI pin it
# drives, and output ports.
proc chain_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  list $flops $ports
}

set problems {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    lassign [chain_loads $net] next ports
    if {"scan_out\[$chain\]" in $ports && ![llength $next]} break
    if {[llength $next] != 1} {
      lappend problems "chain $chain breaks after $length flops at [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {![dict exists $flops [$inst getName]] || [dict get $flops [$inst getName]]} {
      lappend problems "chain $chain meets [$inst getName] twice or off the scan cells"
      break
    }
    dict set flops [$inst getName] 1
    incr length
    set last [string map {\\ {}} [$inst getName]]
    set net [[$inst findITerm QN] getNet]
  }
  if {[string match $sync_first_stage $last]} {
    lappend problems "chain $chain ends on $last"
  }
  lappend lengths $length
}
set missed [llength [lmap {name seen} $flops { if {$seen} continue; set name }]]
if {$missed} {
  lappend problems "$missed scan flops on no chain"
}
if {[llength $plain]} {
  lappend problems "[llength $plain] flip-flops without scan"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "unequal chains"
}
if {$stage ne "floorplan"} {
  result chains [expr {![llength $problems]}] "lengths {$lengths} [join $problems {; }]"
}

# scan enable: every SE pin reaches scan_en through buffers only
set unreached 0
foreach name [expr {$stage eq "floorplan" ? {} : [dict keys $flops]}] {
  set net [[[$block findInst $name] findITerm SE] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[lindex [lmap iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }] 0] getNet]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
    incr unreached
  }
}
if {$stage ne "floorplan"} {
  result scan_enable [expr {!$unreached}] "$unreached of [dict size $flops] SE pins off the scan_en tree"
}

# register slices: one row a slot, bits west to east, slots stacked north
proc slice_rows {pattern} {
  set rows {}
  foreach inst [$::block getInsts] {
    set indexes [lrange [regexp -inline $pattern [string map {\\ {}} [$inst getName]]] 1 end]
    if {![llength $indexes]} continue
    if {[llength $indexes] == 1} {
      set indexes [list 0 {*}$indexes]
    }
    lassign $indexes slot bit
    dict lappend rows $slot [list $bit {*}[$inst getOrigin]]
  }
  return $rows
}
set faults {}
set slices 0
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set previous -1
foreach pattern [list $score_registers $feature_registers] {
  set rows [slice_rows $pattern]
  if {![dict size $rows]} {
    lappend faults "no register matches $pattern"
  }
  foreach slot [lsort -integer [dict keys $rows]] {
    set bits [lsort -integer -index 0 [dict get $rows $slot]]
    set ys [lsort -unique [lmap bit $bits { lindex $bit 2 }]]
    set xs [lmap bit $bits { lindex $bit 1 }]
    if {[llength $ys] != 1} {
      lappend faults "slot $slot of $pattern spans [llength $ys] rows"
    } elseif {[lindex $ys 0] <= $previous} {
      lappend faults "slot $slot of $pattern lies south of the slot before"
    }
    if {$xs ne [lsort -integer $xs]} {
      lappend faults "slot $slot of $pattern is out of bit order"
    }
    set reach [expr {$slice_bits * $slice_pitch * $dbu / 2}]
    if {[lindex $xs 0] < $middle - $reach || [lindex $xs end] > $middle + $reach} {
      lappend faults "slot $slot of $pattern leaves the central column"
    }
    set previous [lindex $ys end]
    incr slices
  }
}
result slices [expr {![llength $faults]}] "$slices slices in rows stacked north, bits in order [join $faults {; }]"

# Hold every slice register to its own stretch of its slot's row, as the
# slice placement laid them out, so that no later step has moved one out.
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]]
set site [[[lindex $rows 0 1] getSite] getWidth]
set step [expr {round($slice_pitch * $dbu / $site) * $site}]
set start [expr {[$core xMin] + (($middle - $slice_bits * $step / 2 - [$core xMin]) / $site) * $site}]
set span [expr {($feature_slots - 1) * $feature_row_step}]
set first_feature [expr {([llength $rows] - $span) / 2}]
set outside {}
set registers 0
foreach {pattern first every} [list $score_registers $score_row 0 $feature_registers $first_feature $feature_row_step] {
  foreach inst [$block getInsts] {
    set indexes [lrange [regexp -inline $pattern [string map {\\ {}} [$inst getName]]] 1 end]
    if {![llength $indexes]} continue
    if {[llength $indexes] == 1} {
      set indexes [list 0 {*}$indexes]
    }
    lassign $indexes slot bit
    incr registers
    set row_y [lindex $rows [expr {$first + $slot * $every}] 0]
    set low [expr {$start + $bit * $step}]
    set high [expr {$low + $step}]
    set box [$inst getBBox]
    if {[$box yMin] != $row_y || [$box xMin] < $low || [$box xMax] > $high} {
      lappend outside "[$inst getName] at ([microns [$box xMin]], [microns [$box yMin]])"
    }
  }
}
if {$stage ne "floorplan" && !$registers} {
  lappend outside "no slice register found"
}
result slice_places [expr {![llength $outside]}] \
  "$registers slice registers, [llength $outside] outside their own stretch of their row [lrange $outside 0 4]"

# routing layers against the limits
set channel [open signoff/$level.limits.toml]
set limits [read $channel]
close $channel
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
proc level_of {name} {
  [$::tech findLayer $name] getRoutingLevel
}
set high {}
foreach range [list $signal_layers $clock_layers] {
  lassign [split $range -] low top
  if {[level_of $top] > [level_of $top_layer]} {
    lappend high "routing up to $top"
  }
}
if {[level_of $pin_layer] > [level_of $top_layer]} {
  lappend high "pins on $pin_layer"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level_of $top_supply_layer]} {
        lappend high "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
result routing_layers [expr {![llength [lsort -unique $high]]}] \
  "signals $signal_layers, clock $clock_layers, limit $top_layer, supplies up to $top_supply_layer [lsort -unique $high]"

finish
