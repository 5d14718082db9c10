# BUS LAYERS
# Again after loading the placed database, with the buffers that repair added.
set_net_routing -layers $::bus_layers [lmap net [all_bus_nets] {sta::find_net [$net getName]}]
