# egid_x28 power grid: the 1.x top's grid with more metal where the drop
# arises. The grade's top draws 28/26 of 1.1's memory power and its cells
# switch faster, so 1.1's 2.29 % would scale to about 2.47 % of the 2.5 %
# share. 1.1's worst drop lay in the spine, between the bumps of two
# columns under the memories, and the tiles' current enters the top's grid
# through the M7 straps over them. The M9 straps are the top's supply pins
# and keep their 1.1 shapes.
#
# mesh: M8 straps 1.6 um wide with 1.1 um between them, in the same 5.4 um
#   pitch, a quarter less resistance along the spine
# tiles: M7 straps every 2.7 um over each tile's M6 straps
# memories: via stacks from M5 to M8 of at most four cut rows instead of
#   eight. The stacks of the memories' M5 straps, 1.08 um apart, line up
#   under each M8 strap into walls across the memory on M6, which the
#   spine's buses must cross. At eight rows the walls take about a quarter
#   of the M6 tracks over each memory and the first global routes overflow
#   there by about 500 tracks.
# memories: the first M5 strap 0.81 um from the memory's west edge instead
#   of 0.27, so that no via stack stands within 0.7 um of either edge,
#   where the memory's pin connections rise to M6
set spine_m5_pitch 5.4
set mesh_m8_width 1.6
set mesh_m8_spacing 1.1
set tile_m7_pitch 2.7
set memory_stack_rows 4
set memory_m5_offset 0.81
source flow/egid/grid.tcl
