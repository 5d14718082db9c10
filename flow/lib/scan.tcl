# SWAP

# Each plain flop takes the scan flop of the same drive and flavour. The
# instance keeps its name and nets; SE goes to scan_en, and SI stays open
# until the chains are stitched.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavour]} {
      if {[regexp {^DFF} $master]} {
        lappend left $master
      }
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      lappend left $master
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: swapped $swapped flops"

  # Clock gates come from synthesis with their test enable tied low; in shift
  # mode they must pass the clock, so SE goes to scan_en as well.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test_pin [$inst findITerm SE]
    set tie_net [$test_pin getNet]
    $test_pin disconnect
    $test_pin connect $enable_net
    if {$tie_net ne "NULL"} {
      drop_unused_tie $tie_net
    }
    incr gates
  }
  puts "scan: $gates clock gates take scan_en"

  if {$left ne {}} {
    error "scan: no scan twin for [lsort -unique $left]"
  }
  return $swapped
}

# CLOCK DOMAINS

# Walks from a clock pin through buffers, inverters and clock gates back to
# the port that drives it.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# STITCH

proc hilbert_index {x y order} {
  set index 0
  for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    set index [expr {$index + $size * $size * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc is_sync_flop {name} {
  foreach pattern $::sync_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Splits the scan flops of each clock into chains along a Hilbert curve over
# their placed positions, so that neighbours on a chain are neighbours on the
# die. Chains are shared out between clocks by flop count; none mixes clocks
# and none ends on a synchronizer flop.
proc stitch_scan_chains {chain_count scan_in scan_out} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set span [expr {max([$die dx], [$die dy])}]
  set order 10
  set cell [expr {double($span) / (1 << $order)}]
  set domains {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set limit [expr {(1 << $order) - 1}]
    set column [expr {min($limit, int(($x - [$die xMin]) / $cell))}]
    set row [expr {min($limit, int(($y - [$die yMin]) / $cell))}]
    set key [hilbert_index $column $row $order]
    dict lappend domains $clock [list $key $inst]
  }

  # CHAINS PER CLOCK
  set total 0
  dict for {clock flops} $domains {
    incr total [llength $flops]
  }
  set shares {}
  set given 0
  dict for {clock flops} $domains {
    set share [expr {max(1, int(round($chain_count * [llength $flops] / double($total))))}]
    dict set shares $clock $share
    incr given $share
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest [expr {$chain_count - $given}]

  # SPLIT AND WIRE
  # The clock with the most flops takes the first chains, so that the
  # constraints can name each scan port's clock (clk on 0 to 14, pclk on 15).
  set chain 0
  set scan_in_ports [ports_named $scan_in]
  set scan_out_ports [ports_named $scan_out]
  set order {}
  dict for {clock flops} $domains {
    lappend order [list $clock [llength $flops]]
  }
  foreach domain [lsort -integer -decreasing -index 1 $order] {
    set clock [lindex $domain 0]
    set flops [dict get $domains $clock]
    set flops [lsort -integer -index 0 $flops]
    set count [dict get $shares $clock]
    set length [expr {int(ceil([llength $flops] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      set members {}
      foreach entry [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]] {
        lappend members [lindex $entry 1]
      }
      set members [end_off_sync $members]
      wire_chain $members [lindex $scan_in_ports $chain] [lindex $scan_out_ports $chain]
      puts [format "scan: chain %2d %-6s %5d flops" $chain $clock [llength $members]]
      incr chain
    }
  }
}

# Moves the last flop that is no synchronizer to the end of the chain.
proc end_off_sync {members} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_sync_flop [[lindex $members $index] getName]]} {
      set last [lindex $members $index]
      return [concat [lreplace $members $index $index] [list $last]]
    }
  }
  error "scan: a chain of synchronizer flops only"
}

proc wire_chain {members in_port out_port} {
  set block [ord::get_db_block]
  set source [port_buffer_output $in_port]
  foreach inst $members {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $source
    }
  }

  # The port keeps its buffer if it has one; its old tie is dropped once
  # nothing else uses it.
  set out_net [[$block findBTerm $out_port] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $source
  } else {
    set old $out_net
    set bterm [$block findBTerm $out_port]
    $bterm disconnect
    $bterm connect $source
  }
  drop_unused_tie $old
}

# A scan input drove nothing when the ports were buffered, so it gets its
# buffer here, by the port, before the chain's first flop takes it.
proc port_buffer_output {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] getFirstOutput] getNet]
    }
  }
  set master [[ord::get_db] findMaster $::port_buffer]
  set stem [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $master ${stem}_buffer]
  set output [odb::dbNet_create $block ${stem}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [lindex [$bterm getBPins] 0]
  set box [$box getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  # Repair takes out a buffer on a short net unless it is kept.
  $buffer setDoNotTouch 1
  return $output
}

proc drop_unused_tie {net} {
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
