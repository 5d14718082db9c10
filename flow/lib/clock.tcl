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

proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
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
      }
    }
    if {$best eq ""} {
      set best $root
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, driver %.1f um away" $inst_name $pin [$best getName] [um $best_distance]]
  }
}
