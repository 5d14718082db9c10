source [file join [file dirname [info script]] setup.tcl]

# ECO 1, logic: the changed registers and their fan-in cones from the
# resynthesized netlist go into the signed-off layout, and the cells that they
# leave without loads come out. Nothing is placed or routed here.
set ::clock_tree_built 1
load_stage finish
set block [ord::get_db_block]
set stage [stage_dir eco1_logic]
file mkdir $stage

# PATCH
set eco_created {}
set eco_new_nets {}
set eco_old_nets {}
set eco_touched {}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco1: no master $name"
  }
  return $master
}

# Instance names keep brackets escaped, as the layout's own names do, so that
# the netlist, DEF and SPEF writers spell a new register as they spell the rest.
proc eco_escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [eco_escaped $name]]
  }
  return $inst
}

proc eco_instance {name master} {
  if {[eco_find $name] ne "NULL"} {
    error "eco1: $name is already in the layout"
  }
  return [odb::dbInst_create $::block [eco_master $master] [eco_escaped $name]]
}

# New registers are scan flops from the start, as the flow swaps them after the
# floorplan. SE goes to scan_en when the chains are stitched.
proc eco_register {name master} {
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> edge drive flavour]} {
    error "eco1: no scan twin for $master"
  }
  return [eco_instance $name SDF${edge}x${drive}_ASAP7_75t_$flavour]
}

proc eco_net {kind name} {
  set net [$::block findNet $name]
  if {$kind eq "old"} {
    if {$net eq "NULL"} {
      error "eco1: net $name is not in the layout"
    }
    dict set ::eco_touched $name 1
    return $net
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::eco_new_nets $name
  }
  dict set ::eco_touched $name 1
  return $net
}

proc eco_connect {instance pin kind net} {
  set iterm [[eco_find $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: no pin $instance/$pin"
  }
  $iterm connect [eco_net $kind $net]
}

proc eco_rewire {instance pin kind net} {
  set iterm [[eco_find $instance] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_old_nets [$old getName]
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [eco_net $kind $net]
}

source [env_or ECO_PATCH [file join [stage_dir eco1_patch] patch.tcl]]
puts "eco1: [llength $eco_created] cells and [llength $eco_new_nets] nets added"

# DEAD CELLS
# Only combinational cells are swept. Registers, clock gates, macros and
# physical cells stay even without loads.
proc eco_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc eco_has_loads {net} {
  if {[$net getBTermCount] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set pending {}
foreach name [lsort -unique $eco_old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    lappend pending [[$driver getInst] getName]
  }
}
while {[llength $pending] > 0} {
  set name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![eco_sweepable $inst]} {
    continue
  }
  set alive 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_has_loads [$iterm getNet]]} {
      set alive 1
    }
  }
  if {$alive} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lappend nets $net
    if {[$iterm isInputSignal] && [set driver [$net getFirstOutput]] ne "NULL"} {
      lappend pending [[$driver getInst] getName]
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      dict unset eco_touched [$net getName]
      odb::dbNet_destroy $net
    } else {
      dict set eco_touched [$net getName] 1
    }
  }
}
puts "eco1: [llength $removed] dead cells removed"

# LISTS
# The later stages route exactly the nets named here, and the frozen checks
# take the removed cells as exceptions.
set channel [open [file join $stage removed_cells.txt] w]
foreach entry [lsort -index 0 $removed] {
  puts $channel [join $entry " "]
}
close $channel
set channel [open [file join $stage added_cells.txt] w]
foreach inst $eco_created {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
set channel [open [file join $stage touched_nets.txt] w]
foreach name [lsort [dict keys $eco_touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel

save_stage eco1_logic
