# Crosstalk cures buffer nets that run over the SRAMs, which no limit asks
# for and which crowd the channels.
set_signoff_parts -noise_cures 0
# BUS LAYERS
# The bus plan's layer range for the candidate and verdict buses, which the
# repairs, the tree step and both routers keep to.
set_net_routing -layers $::bus_layers [lmap net [all_bus_nets] {sta::find_net [$net getName]}]
