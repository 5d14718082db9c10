# QUADRANTS

proc quadrant_boxes {} {
  return [list \
    north_arm [list $::core_left $::core_notch_y $::core_notch_x $::core_top] \
    corner [list $::core_left $::core_bottom $::core_notch_x $::core_notch_y] \
    east_arm [list $::core_notch_x $::core_bottom $::core_right $::core_notch_y]]
}

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

# Cells, taps and macros over each quadrant of the core, with the share of
# the rows that standard cells take.
proc report_quadrants {{file ""}} {
  set quadrants [quadrant_boxes]
  set totals {}
  foreach {name box} $quadrants {
    dict set totals $name {cells 0.0 macros 0.0 rows 0.0 count 0}
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match CORE_SPACER $type] || [string match *FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set kind [expr {[$inst isBlock] ? "macros" : "cells"}]
    foreach {name quadrant} $quadrants {
      set area [overlap_area $box $quadrant]
      if {$area > 0} {
        dict set totals $name $kind [expr {[dict get $totals $name $kind] + $area}]
        if {$kind eq "cells"} {
          dict set totals $name count [expr {[dict get $totals $name count] + 1}]
        }
      }
    }
  }
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach {name quadrant} $quadrants {
      dict set totals $name rows [expr {[dict get $totals $name rows] + [overlap_area $box $quadrant]}]
    }
  }

  set lines [list [format "%-10s %9s %9s %9s %9s %7s %7s %7s" \
    quadrant area_um2 cells_um2 macros_um2 rows_um2 cells util density]]
  set sum {area 0.0 cells 0.0 macros 0.0 rows 0.0 count 0}
  foreach {name quadrant} $quadrants {
    set area [overlap_area $quadrant $quadrant]
    set entry [dict get $totals $name]
    dict with entry {
      lappend lines [format "%-10s %9.0f %9.0f %9.0f %9.0f %7d %6.1f%% %6.1f%%" $name $area \
        $cells $macros $rows $count [expr {100.0 * ($cells + $macros) / $area}] \
        [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
    }
    dict set sum area [expr {[dict get $sum area] + $area}]
    foreach key {cells macros rows count} {
      dict set sum $key [expr {[dict get $sum $key] + [dict get $entry $key]}]
    }
  }
  dict with sum {
    lappend lines [format "%-10s %9.0f %9.0f %9.0f %9.0f %7d %6.1f%% %6.1f%%" L $area \
      $cells $macros $rows $count [expr {100.0 * ($cells + $macros) / $area}] \
      [expr {100.0 * $cells / $rows}]]
  }
  set text [join $lines \n]
  puts $text
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel $text
    close $channel
  }
}

# TIMING

proc report_stage_timing {stage {paths 5}} {
  set dir [stage_dir $stage]
  report_checks -path_delay max -group_path_count $paths -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $dir/setup_paths.rpt
  report_checks -path_delay min -group_path_count $paths -digits 1 > $dir/hold_paths.rpt
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set channel [open $dir/timing.txt w]
  foreach line [list \
      [format "wns_setup_ps %.1f" $worst] \
      [format "tns_setup_ps %.1f" $total] \
      [format "wns_hold_ps %.1f" $hold]] {
    puts $line
    puts $channel $line
  }
  close $channel
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_design_area
}

proc report_flavour_mix {} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> tag]
        && ![string match TAPCELL* [[$inst getMaster] getName]]} {
      dict incr counts $tag
      incr total
    }
  }
  dict for {tag count} $counts {
    puts [format "flavour %-3s %7d cells %5.1f%%" $tag $count [expr {100.0 * $count / $total}]]
  }
}

# SUPPLY

# Static drop with the cells at the slow corner's default activity, fed over
# the M9 straps as the block's pins are. The solver adds a power set by hand
# to the library's, so each macro draws its library power and its assumed
# power, while the report's total counts only the assumed one.
proc report_ir_drop {stage} {
  foreach {master power} $::macro_power {
    foreach inst [insts_of $master] {
      set_pdnsim_inst_power -inst [$inst getName] -power $power
    }
  }
  set_pdnsim_net_voltage -net VDD -voltage $::supply_voltage
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS \
      -voltage_file [file join [stage_dir $stage] ir_$net.csv]
  }
}
