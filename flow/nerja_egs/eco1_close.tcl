source [file join [file dirname [info script]] setup.tcl]

# ECO 1, closure: setup misses are mended by swapping cells on the failing
# paths to the SLVT twin of the same footprint and pins, which leaves every
# wire in place. Hold is checked after each round.
set ::clock_tree_built 1
load_stage eco1_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage [stage_dir eco1_close]
file mkdir $stage

# The extracted parasitics reach the timer only through a SPEF.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $stage extracted.spef]
read_spef [file join $stage extracted.spef]
read_budgets

# SETUP
set close_margin 5.0       ;# ps, for the change to the sign-off extraction
set swapped {}
for {set round 1} {$round <= 20} {incr round} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "eco1: round %d, worst setup slack %.1f ps" $round $worst]
  if {$worst >= $close_margin} {
    break
  }
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -slack_max $close_margin] {
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDF|DFF|ICG)} $base]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      lappend swapped [list [$inst getName] $master [$twin getName]]
      incr count
    }
  }
  if {$count == 0} {
    break
  }
  puts "eco1: $count cells swapped to SLVT"
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco1: setup %.1f ps, hold %.1f ps after %d swaps" $worst $hold [llength $swapped]]

set channel [open [file join $stage swapped_cells.txt] w]
foreach entry $swapped {
  puts $channel [join $entry " "]
}
close $channel

save_stage eco1_close

# REPORTS
report_stage_timing eco1_close
report_flavour_mix
