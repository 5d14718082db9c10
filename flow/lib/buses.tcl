# STATIONS

proc station_insts {bank} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^(gen_bank_${bank}\\.)?u_(cand|verdict)_station_${bank}\\." [$inst getName]]} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    error "no station registers for bank $bank"
  }
  return $found
}

# The clock gates that clock a group's stations and nothing else.
proc station_clock_gates {members} {
  set gates {}
  foreach inst $members {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      continue
    }
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set gate [$driver getInst]
    set own 1
    foreach iterm [$clock getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [lsearch -exact $members [$iterm getInst]] < 0} {
        set own 0
      }
    }
    if {$own && [lsearch -exact $gates $gate] < 0} {
      lappend gates $gate
    }
  }
  return $gates
}

# Each group's stations and their clock gates are bound to the group's
# region. The placer keeps other cells out of it.
proc bound_stations {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach {group plan} $::bus_groups {
    set members {}
    foreach bank [dict get $plan banks] {
      lappend members {*}[station_insts $bank]
    }
    lappend members {*}[station_clock_gates $members]
    set region [odb::dbRegion_create $block stations_$group]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [dict get $plan region] {expr {round($value * $dbu)}}]
    foreach inst $members {
      $region addInst $inst
    }
    puts "stations $group: [llength $members] cells in [dict get $plan region]"
  }
}

# BUS NETS

proc is_bus_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The nets that a register drives, followed through inverters and buffers.
proc driven_nets {inst} {
  set nets {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  while {$frontier ne {}} {
    set next {}
    foreach net $frontier {
      if {[lsearch -exact $nets $net] >= 0} {
        continue
      }
      lappend nets $net
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [is_bus_repeater $load]} {
          set output [[$load getFirstOutput] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# The nets of the candidate and verdict buses of some banks: from the banks'
# candidate registers, from their station registers and from the
# tournament's verdict registers, which all banks share.
proc bus_nets {banks} {
  set patterns {{^u_tournament\.vrd}}
  foreach bank $banks {
    lappend patterns "^(gen_bank_${bank}\\.)?u_bank_${bank}\\.cand_" "^(gen_bank_${bank}\\.)?u_(cand|verdict)_station_${bank}\\."
  }
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        lappend nets {*}[driven_nets $inst]
        break
      }
    }
  }
  return [lsort -unique $nets]
}

proc all_bus_nets {} {
  set banks {}
  foreach {group plan} $::bus_groups {
    lappend banks {*}[dict get $plan banks]
  }
  return [bus_nets $banks]
}
