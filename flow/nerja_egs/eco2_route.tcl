source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] held_route.tcl]

# ECO 2, routing: the new wires from the held copy replace those of their
# nets in release 1.1. Nothing else of the copy, its blockages least of all,
# is carried over.
set ::clock_tree_built 1
set stage [stage_dir eco2_route]
file mkdir $stage
splice_held $stage [file join [stage_dir eco1_finish] $design.def] [file join [stage_dir eco2_wires] $design.def] \
  [file join [stage_dir eco2_wires] rerouted_nets.txt]
save_stage eco2_route

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $stage extracted.spef]
read_spef [file join $stage extracted.spef]
read_budgets
report_stage_timing eco2_route
report_clock_skew -digits 1
