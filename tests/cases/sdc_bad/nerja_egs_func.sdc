source [file join [file dirname [info script]] .. .. .. constraints nerja_egs_func.sdc]

# A budget on a port that the block does not have; the flow must stop on it.
set_input_delay -clock clk -max 100 [get_ports map_req_urgent]
