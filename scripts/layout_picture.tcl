# layout picture

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# Draw the cells, macros and pins without the supply mesh, which would cover
# everything else.
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(PNG)
puts "picture: $::env(PNG) at $::env(RESOLUTION) um a pixel"
