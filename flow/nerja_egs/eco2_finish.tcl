source [file join [file dirname [info script]] setup.tcl]

# ECO 2, finish: no cell changed, so the stage only writes the final views
# and reports of the rerouted layout.
set ::clock_tree_built 1
load_stage eco2_route
set_propagated_clock [all_clocks]
file mkdir [stage_dir eco2_finish]

global_connect
check_placement -verbose

# FINAL VIEWS
save_stage eco2_finish
set fillers [concat {*}[lmap tag $flavours {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
write_verilog -remove_cells [concat $fillers [lmap tag $flavours {string cat TAPCELL_ASAP7_75t_ $tag}]] \
  [file join [stage_dir eco2_finish] $design.logic.v]

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join [stage_dir eco2_finish] extracted.spef]
read_spef [file join [stage_dir eco2_finish] extracted.spef]
read_budgets
report_stage_timing eco2_finish
report_quadrants [file join [stage_dir eco2_finish] quadrants.txt]
report_flavour_mix
report_ir_drop eco2_finish
