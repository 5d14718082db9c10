source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
if {$hold_ideal_inputs} {
  set ::ideal_port_drivers 1
}
load_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook route_start
file mkdir [stage_dir route]

# GLOBAL ROUTE
# The lower layers lose some capacity to pin access around the dense cells.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file [file join [stage_dir route] congestion.rpt]

estimate_parasitics -global_routing
read_budgets
if {$hold_ideal_inputs} {
  repair_timing -hold -hold_margin $hold_margin
  unset ::ideal_port_drivers
  read_budgets
}
repair_design
# Detailed routing and extraction took 14 ps from the worst bank write path
# that global routing had left at +1 ps, so the repair here keeps a margin.
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file [file join [stage_dir route] congestion.rpt]

# DETAILED ROUTE
detailed_route -output_drc [file join [stage_dir route] drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] end] \
  -droute_end_iter 64 -verbose 0
check_antennas -report_file [file join [stage_dir route] antenna.rpt]

# The database is saved before extraction, which drops the router's patches.
save_stage route

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_budgets
report_stage_timing route
report_clock_skew -digits 1
report_quadrants [file join [stage_dir route] quadrants.txt]
run_hook route_end
