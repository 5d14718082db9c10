source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] held_route.tcl]

# ECO round, routing: the new wires from the held copy replace those of their
# nets in the edited layout.
set ::clock_tree_built 1
set stage [stage_dir eco_route]
file mkdir $stage
splice_held $stage [file join [stage_dir eco] $design.def] [file join [stage_dir eco_wires] $design.def] \
  [file join [stage_dir eco_wires] rerouted_nets.txt]
check_placement -verbose
run_hook eco_end
save_stage eco_route

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $stage extracted.spef]
read_spef [file join $stage extracted.spef]
read_budgets
report_stage_timing eco_route
