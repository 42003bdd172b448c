# layout check of the top partition

# find the tiles' abstract, beside which lie their chain lengths
set tile_lef [lsearch -inline -glob $::env(LEF_FILES) */$tile_master.lef]

proc box_text {box} {
  format "(%.3f, %.3f)" [microns [$box xMin]] [microns [$box yMin]]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

# spine: the rows between the two rows of tiles
set north [lmap name $north_tiles { $block findInst $name }]
set south [lmap name $south_tiles { $block findInst $name }]
if {"NULL" in [concat $north $south]} {
  result tiles 0 "tiles missing: [concat $north_tiles $south_tiles] expected"
  puts "layout check: $failures failed"
  exit 1
}
set spine_bottom [tcl::mathfunc::max {*}[lmap inst $south { [$inst getBBox] yMax }]]
set spine_top [tcl::mathfunc::min {*}[lmap inst $north { [$inst getBBox] yMin }]]
set spine_area [expr {double([$die dx]) * ($spine_top - $spine_bottom)}]

# memories of the spine, by the instance that holds each
set memories {}
foreach {name column offset orient} $spine_macros {
  set found [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match "$name.*" [string map {\\ {}} [$inst getName]]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    result memories 0 "[llength $found] macros under $name"
    continue
  }
  dict set memories $name [list [lindex $found 0] $orient]
}
lassign [lmap value $macro_halo { expr {round($value * $dbu)} }] halo_x halo_y

# utilization: cells, taps and memories over the spine, fillers left out
set area 0.0
foreach inst [$block getInsts] {
  if {$inst in [concat $north $south]} continue
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set area [expr {$area + [inst_area $inst]}]
}
set utilization [expr {$area / $spine_area}]
result utilization [expr {$utilization <= $max_place_utilization}] \
  [format "%.1f %% of the spine (%.1f x %.2f um) at the %s stage, at most %.1f %%" \
    [expr {100 * $utilization}] [microns [$die dx]] [microns [expr {$spine_top - $spine_bottom}]] \
    $stage [expr {100 * $max_place_utilization}]]

# keep-outs: every cell inside the spine and outside the memories' halos
set outside {}
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    if {$stage ne "floorplan"} {
      lappend outside "[$inst getName] (unplaced)"
    }
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < $spine_bottom || [$box yMax] > $spine_top} {
    lappend outside "[$inst getName] at [box_text $box]"
  }
  dict for {name entry} $memories {
    set halo [[lindex $entry 0] getBBox]
    if {[overlaps $box [expr {[$halo xMin] - $halo_x}] [expr {[$halo yMin] - $halo_y}] \
        [expr {[$halo xMax] + $halo_x}] [expr {[$halo yMax] + $halo_y}]]} {
      lappend blocked "[$inst getName] in the halo of $name"
    }
  }
}
result keepouts [expr {![llength $outside] && ![llength $blocked]}] \
  [format "%d cells outside the spine, %d in the halos of %d memories %s" [llength $outside] \
    [llength $blocked] [dict size $memories] [lrange [concat $outside $blocked] 0 4]]

# tiles: orientation, order, channels, and pin edges facing the spine
set faults {}
set widest 0
foreach row [list $north $south] orient {R0 MX} side {north south} {
  set previous ""
  foreach inst $row {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      lappend faults "[$inst getName] is [$inst getOrient], not $orient"
    }
    set clock [[$inst findITerm clk] getBBox]
    set facing [expr {$side eq "north" ? [$clock yMin] == [$box yMin] : [$clock yMax] == [$box yMax]}]
    if {!$facing} {
      lappend faults "[$inst getName] turns its pin edge away from the spine"
    }
    if {$previous ne ""} {
      set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
      set widest [expr {max($widest, $gap)}]
      if {$gap < 0 || $gap > $max_tile_channel * $dbu} {
        lappend faults "channel of [microns $gap] um west of [$inst getName]"
      }
    }
    set previous $inst
  }
}
result tiles [expr {![llength $faults]}] \
  "north row R0, south row MX, pins toward the spine, widest channel [microns $widest] um\
  of $max_tile_channel [lrange $faults 0 4]"

# macro orientation, and the rows on each memory's pin side
set faults {}
set narrowest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ni $macro_orientations} {
    lappend faults "[$inst getName] is [$inst getOrient]"
  }
}
dict for {name entry} $memories {
  lassign $entry inst orient
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient || $orient ni $memory_orientations} {
    lappend faults "$name is [$inst getOrient], not $orient"
  }
  set pin [lindex [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set iterm
  }] 0]
  set west [expr {[[$pin getBBox] xMin] == [$box xMin]}]
  set edge [expr {$west ? [$box xMin] - $halo_x : [$box xMax] + $halo_x}]
  set widths {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMax] <= [$box yMin] || [$rbox yMin] >= [$box yMax]} continue
    set site [[$row getSite] getWidth]
    set gap [expr {$west ? $edge - [$rbox xMax] : [$rbox xMin] - $edge}]
    if {$gap >= 0 && $gap < $site} {
      lappend widths [expr {[$rbox xMax] - [$rbox xMin]}]
    }
  }
  set rows_height [expr {[llength $widths] * $row_height * $dbu}]
  set width [expr {[llength $widths] ? [tcl::mathfunc::min {*}$widths] : 0}]
  if {$narrowest eq "" || $width < $narrowest} {
    set narrowest $width
  }
  if {$width < $min_pin_side_rows * $dbu || $rows_height < [$box yMax] - [$box yMin]} {
    lappend faults "$name has [microns $width] um of rows on its [expr {$west ? "west" : "east"}] pin side"
  }
}
result macro_orientation [expr {![llength $faults]}] \
  "tiles and [dict size $memories] memories in {$macro_orientations}, memories in {$memory_orientations},\
  at least [microns $narrowest] um of rows on every pin side [lrange $faults 0 4]"

# pins: each port on its edge and layer, in the listed order from north to
# south, and clk at the spine's mid-height
set wrong {}
set orders {}
foreach edge {west east} slots [list $pins_west $pins_east] {
  set listed [lmap port [concat {*}[lmap entry $slots { expand_pins $entry }]] {
    if {$port eq "-"} continue
    set port
  }]
  set placed {}
  foreach port $listed {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      lappend wrong "$port unplaced"
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set on_edge [expr {$edge eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    if {!$on_edge || $layer ni $pin_layers} {
      lappend wrong "$port on $layer at [box_text $box]"
    }
    lappend placed [list [expr {-([$box yMin] + [$box yMax])}] $port]
  }
  set order [lmap item [lsort -integer -index 0 $placed] { lindex $item 1 }]
  dict set orders $edge [expr {$order eq $listed}]
}
set ports [llength [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]]
result pin_sides [expr {![llength $wrong]}] \
  "$ports pins, [llength $wrong] off their edge or off {$pin_layers} [lrange $wrong 0 4]"
result pin_order [expr {[dict get $orders west] && [dict get $orders east]}] \
  "order along the west edge [expr {[dict get $orders west] ? "as listed" : "differs"}],\
  along the east edge [expr {[dict get $orders east] ? "as listed" : "differs"}]"
set clock_box [lindex [[lindex [[$block findBTerm $clock_pin] getBPins] 0] getBoxes] 0]
set offset [expr {([$clock_box yMin] + [$clock_box yMax] - $spine_bottom - $spine_top) / 2.0}]
result clock_pin [expr {abs($offset) <= $pin_slot * $dbu / 2}] \
  "$clock_pin [microns $offset] um from the spine's mid-height"

# pass-through stages: each flop in its band, in the row of its pin, and in
# pin order from the edge inward
set faults {}
set count 0
foreach {pattern bus edge} $pass_stages {
  set order [expr {$bus eq "pass_in" ? $pass_in_order : $pass_out_order}]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> bit]} {
      dict set flops $bit $inst
    }
  }
  set previous_row ""
  set previous_x ""
  foreach port $order {
    regexp {\[(\d+)\]} $port -> bit
    if {![dict exists $flops $bit]} {
      lappend faults "no $bus flop of bit $bit"
      continue
    }
    incr count
    set box [[dict get $flops $bit] getBBox]
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set inward [expr {$edge eq "west" ? [$box xMax] - [$die xMin] : [$die xMax] - [$box xMin]}]
    if {$inward > $band_width * $dbu || $pin_y < [$box yMin] || $pin_y >= [$box yMax]} {
      lappend faults "$bus bit $bit at [box_text $box], off its band or its pin's row"
    }
    if {[$box yMin] == $previous_row && $inward <= $previous_x} {
      lappend faults "$bus bit $bit out of pin order"
    }
    set previous_row [$box yMin]
    set previous_x $inward
  }
}
result pass_bands [expr {![llength $faults]}] \
  "$count pass-through flops in their bands in pin order [lrange $faults 0 4]"

# scan chains: follow each from scan_in through its segment and its tile's
# chain to scan_out
set channel [open [file dirname $tile_lef]/${tile_master}_chains.txt]
set tile_lengths [lmap line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lindex $line 2
}]
close $channel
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

# What a net reaches through buffers and inverters: flops by their SI pin,
# tile pins and output ports.
proc chain_reach {net} {
  set flops {}
  set tiles {}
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
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops $inst
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend tiles [list $inst $pin]
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  list $flops $tiles $ports
}

set problems {}
set lengths {}
set tile_chains [llength $tile_lengths]
for {set chain 0} {$chain < $scan_chains && $stage ne "floorplan"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set through ""
  while {$net ne "NULL"} {
    lassign [chain_reach $net] next tiles ports
    if {"scan_out\[$chain\]" in $ports && ![llength $next] && ![llength $tiles]} break
    if {[llength $tiles] == 1 && ![llength $next] && $through eq ""} {
      lassign [lindex $tiles 0] tile pin
      set through "[$tile getName]/$pin"
      if {[string match $sync_first_stage $last]} {
        lappend problems "the segment of chain $chain ends on $last"
      }
      regexp {\[(\d+)\]} $pin -> tile_chain
      incr length [lindex $tile_lengths $tile_chain]
      set net [[$tile findITerm "scan_out\[$tile_chain\]"] getNet]
      continue
    }
    if {[llength $next] != 1 || [llength $tiles]} {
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
  set expected "u_tile_[expr {$chain / $tile_chains}]/scan_in\[[expr {$chain % $tile_chains}]\]"
  if {$through ne $expected} {
    lappend problems "chain $chain passes {$through}, not $expected"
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
  result chains [expr {![llength $problems]}] \
    "lengths {$lengths}, each through its tile's chain [join [lrange $problems 0 4] {; }]"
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
foreach layer $pin_layers {
  if {[level_of $layer] > [level_of $top_layer]} {
    lappend high "pins on $layer"
  }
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
