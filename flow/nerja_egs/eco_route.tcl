source [file join [file dirname [info script]] setup.tcl]

# ECO round, routing: the new wires from the held copy replace those of their
# nets in the edited layout, and every other line stays as it was.
set ::clock_tree_built 1
set stage [stage_dir eco_route]
file mkdir $stage
set spliced_def [file join $stage spliced.def]
exec python3 [file join $flow_root scripts def_hold.py] splice \
  --def [file join [stage_dir eco] $design.def] --routed [file join [stage_dir eco_wires] $design.def] \
  --touched [file join [stage_dir eco_wires] rerouted_nets.txt] --out $spliced_def >@ stdout

read_libraries
read_physical
read_def $spliced_def
read_constraints
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# CHECKS
detailed_route -check_only -output_drc [file join $stage drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] end]
check_antennas -report_file [file join $stage antenna.rpt]
check_placement -verbose
run_hook eco_end
save_stage eco_route

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $stage extracted.spef]
read_spef [file join $stage extracted.spef]
read_budgets
report_stage_timing eco_route
