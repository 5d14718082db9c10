# INPUTS
set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(ROUTED_DEF)
set out_dir $::env(REPORT_DIR)
set step $::env(STEP)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
file mkdir $out_dir

set supply_voltage 0.7
set slow_supply_voltage 0.63
set drop_limit_pct 3.0
# A grade may be held to a smaller share of each rail's limit, so that the
# top level keeps what an earlier release left it.
set rail_share_pct [dict create VDD $drop_limit_pct VSS $drop_limit_pct]
foreach rail {VDD VSS} {
  if {[info exists ::env(IR_${rail}_SHARE_PCT)] && $::env(IR_${rail}_SHARE_PCT) ne ""} {
    dict set rail_share_pct $rail $::env(IR_${rail}_SHARE_PCT)
  }
}
set macro_power {fakeram_256x64 1.8e-3 fakeram7_256x32 1.0e-3 fakeregfile_128x64 1.2e-3}
if {[info exists ::env(MACRO_POWER)] && $::env(MACRO_POWER) ne ""} {
  set macro_power $::env(MACRO_POWER)
}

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

proc read_cell_libraries {corner flavours macro_dir} {
  foreach vt $flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      read_liberty [lindex [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*] 0]
    }
  }
  foreach {macro power} $::macro_power {
    read_liberty $macro_dir/$macro.lib
  }
}

proc read_routed_design {} {
  read_def $::def_file
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

if {$step eq "map"} {
  # FLOW ESTIMATE
  # The flow's own drop report takes the cells from the slow corner's library
  # at the default activity. The grid solver adds a power set by hand to the
  # library's, so the macros carry their library power and the assumed power.
  read_cell_libraries SS {LVT SLVT} $platform_dir/lib/NLDM
  read_routed_design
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

if {$step eq "activity"} {
  # WORKLOAD AT A CORNER
  # The workload run's per-pin activity, as sign-off wrote it, on the cells of
  # the given corner and the wires of the map step's extraction. The SRAM
  # libraries have a single corner, so the macros keep their library power.
  set corner $::env(CORNER)

  # The timer carries activity across a register only where the library
  # models one. The SRAM libraries give a clock-to-output arc but no register,
  # so the read data and all of its fanout would keep no activity, whatever
  # the run set. Copies with that arc made combinational, which changes no
  # power, let the run's activity stand on those pins.
  foreach {macro power} $macro_power {
    set channel [open $platform_dir/lib/NLDM/$macro.lib]
    set text [read $channel]
    close $channel
    if {[regsub -all {timing_type : rising_edge;} $text {timing_type : combinational;} text] != 1} {
      error "$macro.lib: expected exactly one rising_edge arc"
    }
    set channel [open [file join $out_dir $macro.lib] w]
    puts -nonewline $channel $text
    close $channel
  }
  read_cell_libraries $corner {RVT LVT SLVT} $out_dir
  read_def $def_file
  read_spef [file join $out_dir extracted.spef]

  # The interface's drivers and loads, but no clock. The timer takes a clock
  # network's activity from the clock and carries none out of it, so with the
  # clocks defined the SRAMs' read data would keep no activity either.
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
  set_load 4 [all_outputs]
  namespace eval ::so {}
  source $::env(WORKLOAD_ACTIVITY)

  # Every signal pin must carry the run's activity, because a pin that the
  # timer leaves out draws no power at all.
  set pins 0
  set missing {}
  set table [file join $out_dir workload_$corner.tsv]
  set channel [open $table.part w]
  puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![carries_power $inst]} {
      continue
    }
    set cell [sta::find_instance [$inst getName]]
    if {[$cell liberty_cell] eq "NULL"} {
      error "no $corner library cell for [plain_name $inst] ([[$inst getMaster] getName])"
    }
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      incr pins
      if {[lindex [get_property $pin activity] 2] ne "user"} {
        lappend missing [get_full_name $pin]
      }
    }
    puts $channel [join [list [plain_name $inst] [[$inst getMaster] getName] {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
  }
  close $channel
  set channel [open [file join $out_dir unannotated_$corner.txt] w]
  puts -nonewline $channel [join [lrange $missing 0 999] \n]
  close $channel
  if {[llength $missing]} {
    error "[llength $missing] of $pins pins have no activity from the workload run, first [lindex $missing 0]"
  }
  file rename -force $table.part $table
  report_power
  puts "ir budget: wrote the workload's power at $corner, $pins pins annotated"
  exit 0
}

# REPORT
# The grid sessions leave one row per case. Every case is fed over the M9
# supply pins along their whole length.
if {$step eq "report"} {
  set rows {}
  foreach {session count} {grid 3 slow_grid 1} {
    set channel [open [file join $out_dir ${session}_cases.tsv]]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[llength $lines] != $count} {
      error "${session}_cases.tsv: [llength $lines] cases where $count were expected"
    }
    foreach line $lines {
      set row [split $line \t]
      foreach value [lrange $row 2 6] {
        if {![string is double -strict $value]} {
          error "${session}_cases.tsv: unparsed line '$line'"
        }
      }
      lappend rows $row
    }
  }
  set failures 0
  set channel [open [file join $out_dir ir_budget.txt] w]
  puts $channel [format "%-10s %-6s %8s %9s %10s %7s %7s  %s" case corner supply_v cells_mw macros_mw VDD_pct VSS_pct assumptions]
  foreach row $rows {
    lassign $row name corner volts cells macros vdd vss description
    set verdict ""
    if {$name ne "estimate"} {
      foreach rail {VDD VSS} drop [list $vdd $vss] {
        set bound [dict get $rail_share_pct $rail]
        if {$drop > $bound} {
          append verdict "FAIL $rail over $bound%, "
          incr failures
        }
      }
    }
    puts $channel [format "%-10s %-6s %8s %9s %10s %7s %7s  %s%s" $name $corner $volts $cells $macros $vdd $vss $verdict $description]
  }
  puts $channel [format "bounds: VDD %s%%, VSS %s%% (the limit is %s%% a rail); macros %s" \
    [dict get $rail_share_pct VDD] [dict get $rail_share_pct VSS] $drop_limit_pct $macro_power]
  close $channel
  puts [string trimright [read [set channel [open [file join $out_dir ir_budget.txt]]]]]
  close $channel
  if {$failures} {
    puts "ir budget: FAIL"
    exit 1
  }
  puts "ir budget: PASS"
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

proc run_case {name corner volts description map} {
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
  set row [list $name $corner [format %.2f $volts] [format %.1f [expr {1e3 * $cells}]] [format %.1f [expr {1e3 * $macros}]]]
  foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net VDD -voltage $volts
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    set csv [file join $::out_dir ${name}_$net.csv]
    analyze_power_grid -net $net -source_type FULL -voltage_file $csv
    lappend row [format %.2f [worst_drop_pct $csv $net $volts]]
  }
  lappend row $description
  puts $::cases [join $row \t]
  puts "ir case: [join $row { | }]"
}

# The solver keeps the supply of its first analysis of a net for the rest of
# the session, so a node above the supply means that it solved another one.
proc worst_drop_pct {csv net supply} {
  set channel [open $csv]
  gets $channel
  set worst 0.0
  set count 0
  while {[gets $channel line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop < -1e-6} {
      error "$csv: node at $volts V, beyond the supply of $supply V"
    }
    set worst [expr {max($worst, $drop)}]
    incr count
  }
  close $channel
  if {$count == 0} {
    error "$csv: no node read"
  }
  return [expr {100.0 * $worst / $supply}]
}

proc check_map {name map} {
  foreach inst [$::block getInsts] {
    if {[carries_power $inst] && ![dict exists $map [plain_name $inst]]} {
      error "no power for [plain_name $inst] in the $name map"
    }
  }
}

proc add_macro_power {map} {
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::macro_power $master]} {
      dict set map [plain_name $inst] [expr {[dict get $map [plain_name $inst]] + [dict get $::macro_power $master]}]
    }
  }
  return $map
}

set cases [open [file join $out_dir ${step}_cases.tsv.part] w]

if {$step eq "grid"} {
  # CASES AT 0.7 V
  # Sign-off's power table holds each macro's library power, and sign-off
  # adds the assumed power on top, as the flow's map does. The margin case
  # doubles the workload's cells: their data-dependent half (switching and
  # combinational power) then grows threefold, for traffic patterns and
  # glitches that the workload run does not reach.
  set estimate [read_map [file join $out_dir estimate.tsv]]
  set workload [read_map $::env(POWER_TABLE)]
  check_map estimate $estimate
  check_map workload $workload
  set workload [add_macro_power $workload]
  set margin {}
  foreach inst [$block getInsts] {
    if {[carries_power $inst]} {
      set factor [expr {[dict exists $macro_power [[$inst getMaster] getName]] ? 1.0 : 2.0}]
      dict set margin [plain_name $inst] [expr {$factor * [dict get $workload [plain_name $inst]]}]
    }
  }
  run_case estimate SS $supply_voltage "flow estimate: cells at SS and the default activity, macros at library power plus assumed power" $estimate
  run_case workload TT $supply_voltage "workload: sign-off's power table at TT, macros with the assumed power added" $workload
  run_case margin TT $supply_voltage "the workload with its cells at twice their power" $margin
} elseif {$step eq "slow_grid"} {
  # CASE AT 0.63 V
  # The slow corner's libraries are characterized at 0.63 V, so the workload
  # on those cells draws its current and takes its 3% at that supply. Its
  # macros carry the assumed power on top of their library power, as in the
  # workload case.
  set slow [read_map [file join $out_dir workload_SS.tsv]]
  check_map slow $slow
  run_case slow SS $slow_supply_voltage "workload at the slow corner: the run's activity on SS 100 C cells, macros as in the workload" [add_macro_power $slow]
} else {
  error "unknown step $step"
}

close $cases
file rename -force [file join $out_dir ${step}_cases.tsv.part] [file join $out_dir ${step}_cases.tsv]
puts "ir budget: solved the cases of $step"
