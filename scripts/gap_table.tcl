# Every failing endpoint of a routed layout at one corner, with the worst
# path's make-up, for the gap table of a new period: the path's group (by
# where it starts and ends), the unit of its endpoint, and the delay that the
# path spends in cells, in wires, in SRAM macros and in a port's budget.
# scripts/gap_table.py sorts the rows into the table.

# INPUTS
set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(ROUTED_DEF)
set spef_file $::env(SPEF_FILE)
set sdc_file $::env(SDC_FILE)
set corner $::env(CORNER)
set out_file $::env(GAP_ROWS)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach vt {LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# DESIGN
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ROWS
# The grade's budgets (grade_*.sdc) by port name.
source $::env(SDC_GRADE)
proc port_budget {port} {
  foreach {pattern name} {map_* grade_map_budget enq_* grade_enq_budget apb_* grade_apb_budget} {
    if {[string match $pattern $port]} {
      return [set ::$name]
    }
  }
  return 0.0
}

proc unit_of {name} {
  set name [string trimleft $name \\]
  set first [lindex [split $name ./] 0]
  return [expr {[string match u_* $first] ? $first : "top"}]
}

# GAP_SLACK_MAX (ps) lists the endpoints under that slack instead of the
# failing ones, to compare two layouts that both pass.
set slack_max [expr {[info exists ::env(GAP_SLACK_MAX)] && $::env(GAP_SLACK_MAX) ne "" ? $::env(GAP_SLACK_MAX) : 0.0}]
set channel [open $out_file w]
puts $channel [join {check slack_ps group unit startpoint endpoint cell_ps wire_ps sram_ps budget_ps} \t]
foreach check {max min} {
  set ends [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack]
  foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set from [expr {[get_property $start_pin is_port] ? "in" : "reg"}]
    set to [expr {[get_property $end_pin is_port] ? "out" : "reg"}]
    set cell 0.0
    set wire 0.0
    set sram 0.0
    set previous ""
    set previous_arrival 0.0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne ""} {
        set step [expr {$arrival - $previous_arrival}]
        if {[get_property $pin direction] eq "output"} {
          set master [get_property [get_cells -of_objects $pin] ref_name]
          if {$master in $macro_masters} {
            set sram [expr {$sram + $step}]
          } else {
            set cell [expr {$cell + $step}]
          }
        } elseif {[get_property $previous direction] eq "output" || [get_property $previous is_port]} {
          set wire [expr {$wire + $step}]
        } else {
          set cell [expr {$cell + $step}]
        }
      }
      set previous $pin
      set previous_arrival $arrival
    }
    # A port's budget, input and output delay alike, from the grade's file.
    set budget 0.0
    foreach {side pin} [list $from $start_pin $to $end_pin] {
      if {$side in {in out}} {
        set budget [expr {$budget + [port_budget [get_full_name $pin]]}]
      }
    }
    puts $channel [join [list $check [format %.1f [get_property $end slack]] ${from}2${to} \
      [unit_of [get_full_name $end_pin]] [get_full_name $start_pin] [get_full_name $end_pin] \
      [format %.1f $cell] [format %.1f $wire] [format %.1f $sram] [format %.1f $budget]] \t]
  }
}
close $channel
