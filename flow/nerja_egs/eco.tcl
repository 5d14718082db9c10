source [file join [file dirname [info script]] setup.tcl]

# An ECO round on the routed layout: the edits come as a script of netlist
# commands (insert_buffer, replace_cell, repair_timing and the like), then
# only the cells and wires they touch are placed and routed again.
set edits [env_or ECO_EDITS ""]
if {$edits eq "" || ![file exists $edits]} {
  error "eco: ECO_EDITS must name the script of edits"
}
set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook eco_start
file mkdir [stage_dir eco]

# EDITS
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
estimate_parasitics -global_routing
read_budgets
global_route -start_incremental
source $edits

# Unchanged cells are locked, so that the legalizer moves only new and
# resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Every signal wire is taken off, and the router starts again from the kept
# guides. An early try that routed only the touched nets left 1,905 shorts for
# one buffer, which this router no longer shows (run r20), but it moves the
# wires of neighbours as it routes. A functional ECO that must keep the other
# wires routes its nets as the eco1 stages do.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc [file join [stage_dir eco] drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] end] -verbose 0
global_connect
run_hook eco_end
save_stage eco

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_budgets
report_stage_timing eco
