# INPUTS
set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(ROUTED_DEF)
set out_dir $::env(REPORT_DIR)
set step $::env(STEP)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
file mkdir $out_dir

set supply_voltage 0.7
set drop_limit_pct 3.0
set macro_power {fakeram_256x64 1.8e-3 fakeram7_256x32 1.0e-3 fakeregfile_128x64 1.2e-3}

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL SRAM} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach {macro power} $macro_power {
  read_lef $platform_dir/lef/$macro.lef
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc carries_power {inst} {
  return [expr {![string match FILLER* [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]}]
}

if {$step eq "map"} {
  # FLOW ESTIMATE
  # The flow's own drop report takes the cells from the slow corner's library
  # at the default activity. The grid solver adds a power set by hand to the
  # library's, so the macros carry their library power and the assumed power.
  foreach vt {LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*] 0]
    }
  }
  foreach {macro power} $macro_power {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  read_def $def_file
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # The extracted parasitics reach the timer only through a SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef [file join $out_dir extracted.spef]
  read_spef [file join $out_dir extracted.spef]

  set channel [open [file join $out_dir estimate.tsv] w]
  puts $channel "instance\tcell\ttotal_w"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![carries_power $inst]} {
      continue
    }
    set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
      set power [expr {$power + [dict get $macro_power $master]}]
    }
    puts $channel "[plain_name $inst]\t$master\t$power"
  }
  close $channel

  # The per-square resistances that the flow's RC settings give each layer.
  set channel [open [file join $out_dir resistance.tsv] w]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getResistance] > 0} {
      puts $channel "[$layer getName]\t[$layer getResistance]"
    }
  }
  close $channel
  puts "ir budget: wrote the flow estimate and the layer resistances"
  exit 0
}

# GRID
# No library is read here, so every instance draws exactly the power of its map.
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set channel [open [file join $out_dir resistance.tsv]]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] layer ohms
  [$tech findLayer $layer] setResistance $ohms
}
close $channel

proc read_map {path} {
  set map {}
  set channel [open $path]
  gets $channel header
  set columns [split $header \t]
  set total [lsearch $columns total_w]
  if {[lindex $columns 0] ne "instance" || $total < 0} {
    error "$path: unexpected header '$header'"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set power [lindex $fields $total]
    if {![string is double -strict $power]} {
      error "$path: unparsed line '$line'"
    }
    dict set map [lindex $fields 0] $power
  }
  close $channel
  return $map
}

# Sign-off's power table holds each macro's library power, and sign-off adds
# the assumed power on top, as the flow's map does. The margin case doubles
# the workload's cells: their data-dependent half (switching and combinational
# power) then grows threefold, for traffic patterns and glitches that the
# workload run does not reach.
set estimate [read_map [file join $out_dir estimate.tsv]]
set workload [read_map $::env(POWER_TABLE)]
set margin {}
foreach inst [$block getInsts] {
  if {![carries_power $inst]} {
    continue
  }
  set name [plain_name $inst]
  foreach map {estimate workload} {
    if {![dict exists [set $map] $name]} {
      error "no power for $name in the $map map"
    }
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    dict set workload $name [expr {[dict get $workload $name] + [dict get $macro_power $master]}]
    dict set margin $name [dict get $workload $name]
  } else {
    dict set margin $name [expr {2.0 * [dict get $workload $name]}]
  }
}

# CASES
proc run_case {name description map} {
  set cells 0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    if {![carries_power $inst]} {
      continue
    }
    set power [dict get $map [plain_name $inst]]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    if {[$inst isBlock]} {
      set macros [expr {$macros + $power}]
    } else {
      set cells [expr {$cells + $power}]
    }
  }
  set row [list $name [format %.1f [expr {1e3 * $cells}]] [format %.1f [expr {1e3 * $macros}]]]
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net VDD -voltage $::supply_voltage
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    set csv [file join $::out_dir ${name}_$net.csv]
    analyze_power_grid -net $net -source_type FULL -voltage_file $csv
    lappend row [format %.2f [worst_drop_pct $csv $net]]
  }
  lappend row $description
  lappend ::results $row
  puts "ir case: [join $row { | }]"
}

proc worst_drop_pct {csv net} {
  set channel [open $csv]
  gets $channel
  set worst 0.0
  set count 0
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $::supply_voltage - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
    incr count
  }
  close $channel
  if {$count == 0} {
    error "$csv: no node read"
  }
  return [expr {100.0 * $worst / $::supply_voltage}]
}

set results {}
run_case estimate "flow estimate: cells at SS and the default activity, macros at SS library power plus assumed power" $estimate
run_case workload "workload: sign-off's power table at TT, macros with the assumed power added" $workload
run_case margin "the workload with its cells at twice their power" $margin

# REPORT
# Both cases are fed over the M9 supply pins along their whole length.
set failures 0
set channel [open [file join $out_dir ir_budget.txt] w]
puts $channel [format "%-10s %9s %10s %7s %7s  %s" case cells_mw macros_mw VDD_pct VSS_pct assumptions]
foreach row $results {
  lassign $row name cells macros vdd vss description
  set verdict ""
  if {$name in {workload margin} && max($vdd, $vss) > $drop_limit_pct} {
    set verdict "FAIL over $drop_limit_pct%, "
    incr failures
  }
  puts $channel [format "%-10s %9s %10s %7s %7s  %s%s" $name $cells $macros $vdd $vss $verdict $description]
}
close $channel
puts [string trimright [read [set channel [open [file join $out_dir ir_budget.txt]]]]]
close $channel
if {$failures} {
  puts "ir budget: FAIL"
  exit 1
}
puts "ir budget: PASS"
