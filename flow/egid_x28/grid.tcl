# egid_x28 power grid: the 1.x top's grid with more metal where the drop
# arises. The grade's top draws 28/26 of 1.1's memory power and its cells
# switch faster, so 1.1's 2.29 % would scale to about 2.47 % of the 2.5 %
# share. 1.1's worst drop lay in the spine, between the bumps of two
# columns under the memories, and the tiles' current enters the top's grid
# through the M7 straps over them. The M9 straps are the top's supply pins
# and keep their 1.1 shapes.
#
# spine: M5 straps every 2.7 um instead of 5.4, so that each row's rails
#   meet twice as many via stacks to the mesh
# mesh: M8 straps 1.6 um wide with 1.1 um between them, in the same 5.4 um
#   pitch, a quarter less resistance along the spine
# tiles: M7 straps every 2.7 um over each tile's M6 straps
set spine_m5_pitch 5.4
set mesh_m8_width 1.6
set mesh_m8_spacing 1.1
set tile_m7_pitch 2.7
source flow/egid/grid.tcl
