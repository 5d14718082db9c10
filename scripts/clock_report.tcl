# INPUTS
set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(ROUTED_DEF)
set netlist_file $::env(ROUTED_NETLIST)
set sdc_file $::env(SDC_FILE)
set out_dir $::env(REPORT_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne "" ? $::env(CLOCK_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  error "CLOCK_CORNER must be SS, TT or FF, not $corner"
}
set_thread_count $threads
file mkdir $out_dir

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL SRAM} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

set channel [open $netlist_file]
set netlist_text [read $channel]
close $channel
set flavours [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:SL|L|R)\M} $netlist_text]]
unset netlist_text
if {![llength $flavours]} {
  error "no ASAP7 cells in $netlist_file"
}
foreach flavour $flavours {
  set vt [dict get {_ASAP7_75t_R RVT _ASAP7_75t_L LVT _ASAP7_75t_SL SLVT} $flavour]
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# DESIGN AND PARASITICS
read_def $def_file
# The extracted parasitics reach the timer only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $out_dir extracted.spef]
read_spef [file join $out_dir extracted.spef]

# CONSTRAINTS
# The hand-off views give insertion with ideal port drivers, since the top
# level drives clk with its own tree; CLOCK_IDEAL_DRIVERS=1 measures it so.
set ::clock_tree_built 1
if {[info exists ::env(CLOCK_IDEAL_DRIVERS)] && $::env(CLOCK_IDEAL_DRIVERS) eq "1"} {
  set ::ideal_port_drivers 1
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# BOUND
# Skew may reach 5% of the period or 30 ps, whichever is larger, as for the
# registers on port paths of an ASAP7 block. CLOCK_SKEW_BOUND_PS overrides it
# for every clock.
proc skew_bound {clock} {
  if {[info exists ::env(CLOCK_SKEW_BOUND_PS)] && $::env(CLOCK_SKEW_BOUND_PS) ne ""} {
    return $::env(CLOCK_SKEW_BOUND_PS)
  }
  return [expr {max(0.05 * [get_property $clock period], 30.0)}]
}

# LATENCIES
# Late arrival of the active edge at each clock pin, less the edge's own time.
proc latencies {pins edge clock} {
  set offset [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  set found {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no $edge arrival of [get_full_name $clock] at [get_full_name $pin]"
    }
    dict set found [get_full_name $pin] [expr {$arrival - $offset}]
  }
  return $found
}

proc summary {times} {
  set values [dict values $times]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set earliest [lrange [lsort -real -stride 2 -index 1 $times] 0 1]
  set latest [lrange [lsort -real -decreasing -stride 2 -index 1 $times] 0 1]
  return [list [llength $values] $low $mean $high [expr {$high - $low}] $earliest $latest]
}

set macro_clock_pins {clk rclk wclk}
set lines [list [format "%-6s %-9s %6s %9s %9s %9s %9s %9s  %s" \
  clock sinks count min_ps mean_ps max_ps skew_ps bound_ps verdict]]
set details {}
set failures 0

if {![llength [all_clocks]]} {
  error "$sdc_file defines no clock"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set bound [skew_bound $clock]

  # Registers
  set times {}
  foreach edge {rise fall} {
    set pins [all_registers -${edge}_clock $name -edge_triggered -clock_pins]
    set pins [lmap pin $pins { expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_masters ? [continue] : $pin} }]
    set times [dict merge $times [latencies $pins $edge $clock]]
  }

  # SRAMs
  set sram_times {}
  foreach macro [get_cells -filter "ref_name =~ fake*" *] {
    if {[get_property $macro ref_name] ni $macro_masters} {
      continue
    }
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin lib_pin_name] ni $macro_clock_pins} {
        continue
      }
      if {$name in [lmap other [get_property $pin clocks] { get_name $other }]} {
        set sram_times [dict merge $sram_times [latencies [list $pin] rise $clock]]
      }
    }
  }

  foreach {sinks found} [list registers $times srams $sram_times] {
    if {![dict size $found]} {
      if {$sinks eq "registers"} {
        lappend lines [format "%-6s %-9s %6d %9s %9s %9s %9s %9.1f  FAIL no register is clocked" \
          $name $sinks 0 - - - - $bound]
        incr failures
      }
      continue
    }
    lassign [summary $found] count low mean high skew earliest latest
    set verdict [expr {$skew <= $bound ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    lappend lines [format "%-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" \
      $name $sinks $count $low $mean $high $skew $bound $verdict]
    lappend details [format "%-6s %-9s earliest %s %.1f ps" $name $sinks {*}$earliest]
    lappend details [format "%-6s %-9s latest   %s %.1f ps" $name $sinks {*}$latest]
  }
  if {[dict size $sram_times] && [dict size $times]} {
    set offset [expr {[lindex [summary $sram_times] 2] - [lindex [summary $times] 2]}]
    lappend details [format "%-6s SRAM mean minus register mean %.1f ps" $name $offset]
  }
}

# ARRIVALS
# Every register's arrival, and the arrival at each output and input pin of
# the tree above it, so that two layouts can be compared stage by stage.
set tree_arrivals {}
proc tree_path {pin} {
  set path {}
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      lappend path "[get_full_name [get_ports -of_objects $net]]:port"
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [lindex [get_pins -of_objects $cell -filter "direction == input && is_clock"] 0]
    if {$input eq ""} {
      set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    foreach step [list $driver $input] {
      set name [get_full_name $step]
      if {![dict exists $::tree_arrivals $name]} {
        dict set ::tree_arrivals $name [get_property $step arrival_max_rise]
      }
    }
    lappend path "[get_full_name $driver]:[get_full_name $net]" [get_full_name $input]
    set pin $input
  }
  return $path
}

set channel [open $out_dir/arrivals.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    puts $channel [format "sink %s %s %.2f %s" $name [get_full_name $pin] $arrival [tree_path $pin]]
  }
}
dict for {pin arrival} $tree_arrivals {
  puts $channel [format "tree %s %.2f" $pin $arrival]
}
close $channel

# INSERTION
# Mean late arrival at the rising-edge register clock pins, as the hand-off
# views give it to the top level for balancing.
set channel [open $out_dir/insertion.txt w]
foreach clock [all_clocks] {
  set arrivals [lmap pin [all_registers -rise_clock [get_name $clock] -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  if {[llength $arrivals]} {
    puts $channel [format "%s %s %d %.1f" $corner [get_name $clock] [llength $arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}
close $channel

# REPORT
set text [join [concat $lines [list "" "corner $corner"] $details] \n]
puts $text
set channel [open $out_dir/clock_report.txt w]
puts $channel $text
close $channel
if {$failures} {
  puts "clock report: $failures failures"
  exit 1
}
puts "clock report: skew within bounds"
