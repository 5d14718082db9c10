# Design checks that stop a stage: unconstrained endpoints, illegal macros and
# unconnected supplies. Constraints that match nothing are caught from the
# stage log by the make rule, because the timer only warns about them.

# The timer lists an endpoint that only a set_max_delay bounds (the first
# stages of the reset synchronizers) as unconstrained, so each listed endpoint
# is looked up again and counts only if no constrained path reaches it.
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set text [sta::redirect_string_end]
  set faults 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are [0-9]+ unconstrained endpoints} $line]} {
      continue
    }
    set pins [get_pins -quiet $line]
    if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
      continue
    }
    puts "check: unconstrained or unclocked: $line"
    incr faults
  }
  puts "check: constraints, $faults findings"
  return $faults
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {![$inst isFixed]} {
      puts "check: macro $name is not fixed"
      incr faults
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "check: macro $name lies outside the core"
      incr faults
    }
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
      puts "check: macro $name is off the manufacturing grid"
      incr faults
    }
    if {[lsearch -exact {R0 MY} [$inst getOrient]] < 0} {
      puts "check: macro $name has orientation [$inst getOrient]"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        puts "check: macros $name and $other_name overlap"
        incr faults
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  puts "check: [llength $boxes] macros, $faults faults"
  return $faults
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 20} {
          puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no $type net"
        }
        incr faults
      }
    }
  }
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      puts "check: grid of $net_name: $message"
      incr faults
    }
  }
  puts "check: supplies, $faults faults"
  return $faults
}

proc check_design {} {
  set faults [check_constrained]
  incr faults [check_macros]
  incr faults [check_supplies]
  if {$faults > 0} {
    error "design checks failed: $faults"
  }
}
