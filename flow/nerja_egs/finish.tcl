source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set finish_from [env_or FINISH_FROM route]
load_stage $finish_from
set_propagated_clock [all_clocks]
run_hook finish_start
file mkdir [stage_dir finish]

# FILL
# Fillers only: decap cells placed after routing can break spacing to the
# wires beside them.
set fillers [concat {*}[lmap tag $flavours {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
filler_placement $fillers
global_connect
check_placement -verbose

# FINAL VIEWS
run_hook finish_end
save_stage finish
write_verilog -remove_cells [concat $fillers [lmap tag $flavours {string cat TAPCELL_ASAP7_75t_ $tag}]] \
  [file join [stage_dir finish] $design.logic.v]

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_budgets
report_stage_timing finish
report_quadrants [file join [stage_dir finish] quadrants.txt]
report_flavour_mix
report_ir_drop finish
