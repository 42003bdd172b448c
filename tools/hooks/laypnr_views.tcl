# timing view settings

# The views must hold the tile's plain delays, since the top adds its own
# margins to each tile. The aim at sign-off that the database keeps from the
# layout stages would scale every arc, so it is ended here.
set_signoff_aim -off
