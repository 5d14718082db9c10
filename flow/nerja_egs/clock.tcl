source [file join [file dirname [info script]] setup.tcl]

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook clock_start
file mkdir [stage_dir cts]

# TREES
# Clock wires are estimated as M5, where the trunks run; the platform's clock
# value is nearly three times that.
set_wire_rc -clock -layer M5
set detached [detach_macro_clocks $macro_clock_pins]
set tree_options {}
if {$clock_tree_buffer ne ""} {
  lappend tree_options -tree_buf $clock_tree_buffer
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options \
  -max_skew $clock_max_skew -sink_clustering_size $clock_leaf_sinks \
  -sink_clustering_max_diameter $clock_leaf_diameter
attach_macro_clocks $detached
if {$clock_root_delay ne ""} {
  insert_root_delay clk $clock_root_delay
}
set_propagated_clock [all_clocks]

# REPAIR
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
estimate_parasitics -placement
read_budgets
report_clock_skew -digits 1
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
read_budgets
run_hook clock_end
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_stage_timing cts
report_quadrants [file join [stage_dir cts] quadrants.txt]
report_flavour_mix
save_stage cts
