# First placement with the pins already fixed

# The flow skips its placement ahead of pin placement when every pin is placed, but the scan
# stitch after it orders the chains by cell location, so the cells are placed here.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
