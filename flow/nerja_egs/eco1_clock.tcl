source [file join [file dirname [info script]] setup.tcl]

# ECO 1, clock and scan: the new flops hang on leaves of the existing tree and
# join the clk scan chain that ends nearest them, ahead of its last flop. No clock buffer, clock gate
# or scan port is added.
set ::clock_tree_built 1
load_stage eco1_place
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage [stage_dir eco1_clock]
file mkdir $stage
set touched {}

set new_flops {}
set channel [open [file join [stage_dir eco1_logic] added_cells.txt]]
foreach line [split [read $channel] \n] {
  lassign $line name master
  if {[string match SDF* $master]} {
    lappend new_flops [$block findInst $name]
  }
}
close $channel
puts "eco1: [llength $new_flops] new flops"

# The extracted parasitics reach the timer only through a SPEF.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $stage start.spef]
read_spef [file join $stage start.spef]
read_budgets

# LEAVES
# A leaf is a net of the ungated clk tree that drives register clock pins. Its
# sinks may not grow past the largest leaf of the tree as built.
proc ungated_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc register_clock_pin {iterm} {
  return [expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
    && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]}]
}

set leaves {}
set largest 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[register_clock_pin $iterm]} {
      incr sinks
    }
  }
  if {$sinks == 0 || [ungated_source $net] ne "clk"} {
    continue
  }
  dict set leaves [$net getName] [list $sinks {*}[[$driver getInst] getLocation]]
  set largest [expr {max($largest, $sinks)}]
}

# Arrivals at the registers of clk, from the tree as built
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
puts [format "eco1: %d leaves of up to %d sinks, register arrivals %.1f to %.1f ps" \
  [dict size $leaves] $largest $earliest $latest]

# CLOCK
# Each flop takes the nearest leaf that has room, if that leaf's own sinks
# arrive inside the registers' range with a margin for the extra wire.
set clock_margin 5.0       ;# ps
proc leaf_arrivals {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[register_clock_pin $iterm]} {
      lappend found [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]
    }
  }
  return $found
}

foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set ranked {}
  dict for {name leaf} $leaves {
    lassign $leaf sinks leaf_x leaf_y
    lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $name]
  }
  set chosen ""
  foreach entry [lsort -integer -index 0 $ranked] {
    lassign $entry distance name
    if {[lindex [dict get $leaves $name] 0] >= $largest} {
      continue
    }
    set times [leaf_arrivals [$block findNet $name]]
    if {[tcl::mathfunc::max {*}$times] + $clock_margin > $latest || [tcl::mathfunc::min {*}$times] < $earliest} {
      continue
    }
    set chosen $name
    break
  }
  if {$chosen eq ""} {
    error "eco1: no leaf with room for [$flop getName]"
  }
  [$flop findITerm CLK] connect [$block findNet $chosen]
  dict set leaves $chosen [lreplace [dict get $leaves $chosen] 0 0 [expr {[lindex [dict get $leaves $chosen] 0] + 1}]]
  dict set touched $chosen 1
  puts [format "eco1: %s on %s (%d sinks), %.1f um from its buffer" [$flop getName] $chosen \
    [lindex [dict get $leaves $chosen] 0] [um $distance]]
}

# SCAN ENABLE
# SE comes from the scan enable net of the nearest start flop, a leaf of the
# buffered scan_en tree.
proc nearest_flop {x y candidates} {
  set best ""
  set best_distance 0
  foreach entry $candidates {
    lassign $entry inst inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set is_new {}
foreach flop $new_flops {
  dict set is_new [$flop getName] 1
}
set start_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend start_flops [list $inst {*}[$inst getLocation]]
  }
}
foreach flop $new_flops {
  set neighbour [nearest_flop {*}[$flop getLocation] $start_flops]
  set enable [[$neighbour findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  dict set touched [$enable getName] 1
}

# SCAN CHAIN
# Each clk chain ends in a start flop whose QN reaches its scan_out port
# through buffers and inverters that repair shares with the flop's functional
# loads. The new flops go in just ahead of that last flop, on the chain whose
# end lies nearest their centre, so the path to the port keeps its drivers.
proc chain_end {port} {
  set net [[$::block findBTerm $port] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set centre_x 0.0
set centre_y 0.0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set centre_x [expr {$centre_x + $x / double([llength $new_flops])}]
  set centre_y [expr {$centre_y + $y / double([llength $new_flops])}]
}
set best {}
foreach port [ports_named scan_out] {
  set last [chain_end $port]
  if {$last eq ""} {
    error "eco1: the chain of $port does not end in a scan flop through buffers and inverters"
  }
  if {[clock_source [$last findITerm CLK]] ne "clk"} {
    continue
  }
  lassign [$last getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$best eq {} || $distance < [lindex $best 0]} {
    set best [list $distance $port $last]
  }
}
lassign $best distance port last
puts [format "eco1: chain of %s ends at %s, %.1f um from the new flops" $port [$last getName] [um $distance]]

# Nearest-neighbour order from the last flop
set order {}
set left $new_flops
set current $last
while {[llength $left] > 0} {
  lassign [$current getLocation] x y
  set best_index 0
  set best_distance -1
  for {set index 0} {$index < [llength $left]} {incr index} {
    lassign [[lindex $left $index] getLocation] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_index $index
      set best_distance $distance
    }
  }
  set current [lindex $left $best_index]
  lappend order $current
  set left [lreplace $left $best_index $best_index]
}

set last_input [$last findITerm SI]
set source [$last_input getNet]
dict set touched [$source getName] 1
$last_input disconnect
foreach flop $order {
  [$flop findITerm SI] connect $source
  set source [[$flop findITerm QN] getNet]
}
$last_input connect $source
dict set touched [$source getName] 1

set channel [open [file join $stage scan_order.txt] w]
foreach flop $order {
  puts $channel "$port [$flop getName]"
}
puts $channel "$port [$last getName]"
close $channel
set channel [open [file join $stage touched_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
  puts $channel $name
}
close $channel

save_stage eco1_clock
