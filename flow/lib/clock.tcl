# MACRO CLOCK PINS

# The tree builder would put the SRAMs on a tree of their own and clock them
# well before the registers. Their clock pins are taken off before the tree
# is built and hung on the register tree afterwards.
proc detach_macro_clocks {pin_names} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getName] in $pin_names} {
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
  puts "clock: detached [llength $detached] macro clock pins"
  return $detached
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Nets below a clock net through repeaters only, so that no clock gate lies
# between the net and the register tree that a macro joins.
proc repeater_subtree {net} {
  set found {}
  set frontier [list $net]
  while {$frontier ne {}} {
    set next {}
    foreach current $frontier {
      lappend found $current
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $inst]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Each macro gets a leaf buffer of its own on the input net of the nearest
# register leaf's buffer, so that it is clocked at the same depth as those
# registers. Hung straight on a register leaf, the macros' clock pins and
# wires slowed the leaf's edge to 123 ps at the typical corner. The buffer is
# the largest clock buffer: a copy of a BUFx4 leaf drove the group state's
# two clock pins (50 fF) with a 152 ps edge, 75 ps after the other SRAMs.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set pins_of {}
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    dict lappend pins_of $inst_name [list $pin $net_name]
  }
  set index 0
  dict for {inst_name pins} $pins_of {
    set inst [$block findInst $inst_name]
    lassign [lindex $pins 0] pin net_name
    set root [$block findNet $net_name]
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach net [repeater_subtree $root] {
      if {![drives_registers $net]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
        set best_xy [list $dx $dy]
      }
    }
    if {$best eq ""} {
      error "no register leaf of $net_name for $inst_name"
    }

    # LEAF BUFFER
    set leaf_buffer [[$best getFirstOutput] getInst]
    set input_net ""
    foreach iterm [$leaf_buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_buffers end]] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach entry $pins {
      lassign $entry pin net_name
      [$inst findITerm $pin] connect $net
    }

    # The buffer starts between the leaf buffer and the macro pin, outside
    # the macro, and the legalizer finds its row.
    lassign $best_xy dx dy
    set bx [expr {($x + $dx) / 2}]
    set box [$inst getBBox]
    set clearance [expr {2 * $::macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    if {$bx > [$box xMin] - $clearance && $bx < [$box xMax] + $clearance} {
      set bx [expr {$dx < $x ? [$box xMin] - $clearance : [$box xMax] + $clearance}]
    }
    $buffer setLocation [expr {int($bx)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s (%s) on clkbuf_macro_%d, a copy of %s on %s, %.1f um from the leaf buffer" \
      $inst_name [join [lmap entry $pins {lindex $entry 0}] " "] $index [$leaf_buffer getName] \
      [$input_net getName] [um $best_distance]]
    incr index
  }
}

# ROOT DELAY
# One buffer between the clock port and the root buffer, which delays the
# whole tree by one stage. Its net keeps the port net's rule.
proc insert_root_delay {port_name cell} {
  set block [ord::get_db_block]
  set port_net [$block findNet $port_name]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set root_iterm $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "the clock port $port_name drives [llength $loads] pins, not the root buffer alone"
  }
  lassign [$root_iterm getAvgXY] found x y
  insert_buffer -buffer_cell $cell -load_pins $loads -location [list [um $x] [um $y]] \
    -buffer_name clkbuf_delay_$port_name -net_name clknet_delay_$port_name
  set net [$root_iterm getNet]
  $net setSigType CLOCK
  if {[$port_net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$port_net getNonDefaultRule]
  }
  puts "clock: [[[$net getFirstOutput] getInst] getName] ($cell) ahead of the root buffer of $port_name"
}
