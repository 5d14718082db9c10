source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook place_start
file mkdir [stage_dir place]

# FIRST PLACEMENT
buffer_ports -buffer_cell $port_buffer
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains $scan_chains scan_in scan_out
global_connect
global_placement -incremental -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
# The 1 GHz grade's corner quadrant has little room left, so threshold swaps,
# which keep each cell's footprint, go before any upsizing or buffering.
if {$flow_grade eq "1ghz"} {
  repair_timing -setup -setup_margin 0 -sequence vt_swap
}
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose
check_design

# REPORTS
estimate_parasitics -placement
run_hook place_end
report_quadrants [file join [stage_dir place] quadrants.txt]
report_stage_timing place
report_flavour_mix
report_ir_drop place
save_stage place
