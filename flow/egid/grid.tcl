# egid power grid

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 feed the spine's rows, and M5 straps join them to the
# mesh on M8 and M9. The mesh's straps stand 5.4 um apart, so that the
# memories' thin M5 straps run at most half that far to a via stack, and a
# bump covers three straps of its net. The M5 straps stop at the tiles, whose abstracts block
# M1 to M6, so that only their stretches in the spine and in the channels
# remain. The M9 straps are the top's supply pins. Every via stack through
# M6 and M7 gets a wider cut pitch than the default, whose cuts between M6
# and M7 break their spacing rule. A stack from M5 to M8 takes at most eight
# rows of cuts, since under a whole M8 strap its M6 pads would be 1.15 um
# tall, against the 0.64 um that M6 allows.
#
# A level of another grade may set the spine's M5 pitch, the mesh's M8 width
# and spacing, the pitch of the M7 straps over the tiles, the rows of cuts
# of the via stacks to M8 and the memories' M5 pitch and offset; the
# defaults are those of release 1.0. The M9 straps stay as they are in
# every grade.
foreach {name value} {spine_m5_pitch 5.4 mesh_m8_width 1.2 mesh_m8_spacing 1.2 tile_m7_pitch 5.4
    memory_m5_pitch 1.08 memory_m5_offset 0.27 memory_stack_rows 8 spine_stack_rows 8} {
  if {![info exists $name]} {
    set $name $value
  }
}
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $spine_m5_pitch -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $mesh_m8_width -spacing $mesh_m8_spacing -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.2 -spacing 1.2 -pitch 5.4 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $spine_stack_rows

# The default via arrays between M8 and M9 break the spacing of their cuts,
# so their pitch is set.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Each tile's M6 supply pins are crossed by M7 straps that drop onto them
# and rise to the M8 mesh.
define_pdn_grid -name tiles -macro -cells egid_tile -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.544 -pitch $tile_m7_pitch -offset 1.35
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# The memories' supply stripes on M4 are crossed by M5 straps of their own,
# denser than the spine's, which rise straight to the M8 mesh. The spine's
# straps alone left two crossings a stripe and the largest drop of the die
# at the memories.
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeregfile_128x64 fakeram7_128x64} \
  -voltage_domains CORE -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_m5_pitch -offset $memory_m5_offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows $memory_stack_rows
