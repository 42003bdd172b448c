# flat load of the die

# Read both levels' routed netlists at one corner, link the top with every
# tile flattened into it, and read the top's parasitics and the tile's for
# each copy. The memories keep their Liberty views. Each mode's constraints
# are read with the clock tree taken as built, so that the port budgets
# count from the mean arrival at the registers, the tiles' included.
set corner $::env(CORNER)
set modes {func constraints/egid_func.sdc shift constraints/egid_shift.sdc}
if {[info exists ::env(MODES)]} {
  set modes $::env(MODES)
}
puts "flat: $corner corner, top $::env(TOP_NETLIST), tile $::env(TILE_NETLIST)"

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier egid

# one scene for each mode at this corner
foreach {mode file} $modes {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $::env(LIB_FILES)
}

# Read the parasitics before the constraints, which set the port budgets
# from the clock arrivals.
read_spef $::env(TOP_SPEF)
set tiles [lsort [lmap cell [get_cells u_tile_?] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  error "found [llength $tiles] tiles in the netlist, not 8"
}
foreach tile $tiles {
  if {![llength [get_cells -quiet $tile/*]]} {
    error "$tile has no cells: the tile's netlist was not linked into it"
  }
}
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}
puts "flat: parasitics of the top and of [llength $tiles] tiles read"

set ::clock_tree_built 1
foreach {mode file} $modes {
  read_sdc -mode $mode $file
}
