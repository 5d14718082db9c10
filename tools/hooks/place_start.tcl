# BUS LAYERS
# The bus plan's layer range for the candidate and verdict buses, which the
# repairs, the tree step and both routers keep to.
set_net_routing -layers $::bus_layers [lmap net [all_bus_nets] {sta::find_net [$net getName]}]
