# LAYER RANGES
# OpenROAD's routers take one layer range for all signal nets, and the router
# here takes one for each net as well.
proc keep_to_layers {net_names bottom top} {
  if {[llength $net_names] > 0} {
    set_net_routing -layers $bottom-$top $net_names
  }
}
