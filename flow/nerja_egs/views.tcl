source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with both loaded, a fast timing model can take the
# slow corner's clock-to-output and hide hold misses at the top level.
set view [env_or VIEW slow]
set ::clock_tree_built 1
set views_from [env_or VIEW_FROM finish]
set views_dir [stage_dir [env_or VIEWS_STAGE views]]
file mkdir $views_dir

if {$view eq "abstract"} {
  # ABSTRACT, NETLIST AND CONSTRAINTS
  # The abstract blocks the whole bounding box, notch included, on every
  # layer it uses. The make rule clips it to the L.
  set corners [list slow [dict get $corners slow]]
  load_stage $views_from
  set_propagated_clock [all_clocks]
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $design.bbox.lef]
  write_verilog [file join $views_dir $design.v]
  write_sdc -no_timestamp [file join $views_dir $design.sdc]
} else {
  # The top level brings its own drivers, so the timing model is written with
  # ideal input transitions; the constraints then skip their driving cells.
  set corners [list $view [dict get {slow SS typ TT fast FF} $view]]
  set ::ideal_port_drivers 1
  load_stage $views_from
  set_propagated_clock [all_clocks]

  # PARASITICS
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [file join $views_dir $design.$view.spef]
  read_budgets

  # TIMING MODEL
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -corner $view -library_name ${design}_$view [file join $views_dir $design.$view.lib]

  # CLOCK INSERTION
  # Late arrival at the register clock pins, for the top level's balancing.
  set channel [open [file join $views_dir $design.$view.insertion.txt] w]
  puts $channel [format "%-6s %6s %8s %8s %8s" clock sinks min_ps mean_ps max_ps]
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -rise_clock [get_name $clock] -edge_triggered -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "%-6s %6d %8.1f %8.1f %8.1f" [get_name $clock] [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  }
  close $channel
}
