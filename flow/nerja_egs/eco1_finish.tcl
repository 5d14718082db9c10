source [file join [file dirname [info script]] setup.tcl]

# ECO 1, finish: the fillers of the start stay, and the placement stage put
# new ones only into the gaps that new cells left.
set ::clock_tree_built 1
load_stage eco1_close
set_propagated_clock [all_clocks]
file mkdir [stage_dir eco1_finish]

global_connect
check_placement -verbose

# FINAL VIEWS
save_stage eco1_finish
set fillers [concat {*}[lmap tag $flavours {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
write_verilog -remove_cells [concat $fillers [lmap tag $flavours {string cat TAPCELL_ASAP7_75t_ $tag}]] \
  [file join [stage_dir eco1_finish] $design.logic.v]

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join [stage_dir eco1_finish] extracted.spef]
read_spef [file join [stage_dir eco1_finish] extracted.spef]
read_budgets
report_stage_timing eco1_finish
report_quadrants [file join [stage_dir eco1_finish] quadrants.txt]
report_flavour_mix
report_ir_drop eco1_finish
