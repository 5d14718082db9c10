source [file join [file dirname [info script]] setup.tcl]

# ECO 1, placement: each new cell goes to the free site nearest the pins it
# connects to. Every start cell stays where it is, and a filler comes out only
# where a new cell lands.
set ::clock_tree_built 1
load_stage eco1_logic
set block [ord::get_db_block]
set stage [stage_dir eco1_place]
file mkdir $stage

set new_cells {}
set is_new {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
    dict set is_new [$inst getName] 1
  }
}
puts "eco1: [llength $new_cells] cells to place"

# TARGETS
# Positions spread from the placed neighbours into the cone, one ring of
# cells a round. Clock nets and signals that reach many pins through their
# buffers (resets, scan enable) pull every way, so they are left out until no
# other net reaches a cell.
set target {}
set fixed {}
set pin_limit 24
set fanout {}

proc logical_fanout {net} {
  if {[dict exists $::fanout [$net getName]]} {
    return [dict get $::fanout [$net getName]]
  }
  dict set ::fanout [$net getName] 0
  set count [$net getBTermCount]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        incr count [logical_fanout $output]
        continue
      }
    }
    incr count
  }
  dict set ::fanout [$net getName] $count
  return $count
}

proc eco_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
        || [[$iterm getMTerm] getName] eq "CLK" || [logical_fanout $net] > $::pin_limit} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

proc eco_position {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[dict exists $::target [$object getName]]} {
    return [dict get $::target [$object getName]]
  }
  if {[$object getPlacementStatus] in {NONE UNPLACED}} {
    return {}
  }
  return [$object getLocation]
}

# A new register whose cone reads only start cells sits beside the start
# registers of its own unit among them, so that an event is registered where
# it arises.
proc cone_sources {inst} {
  set sources {}
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || [logical_fanout $net] > $::pin_limit} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend sources $bterm
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {![dict exists $::is_new [$source getName]]} {
      lappend sources $source
    } elseif {[string match SDF* [[$source getMaster] getName]]} {
      return {}
    } else {
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  return $sources
}

foreach inst $new_cells {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  set sources {}
  foreach source [cone_sources $inst] {
    if {![string match *dbBTerm* $source] && [string match SDF* [[$source getMaster] getName]]
        && [lindex [split [$source getName] .] 0] eq $unit} {
      lappend sources $source
    }
  }
  if {$sources eq {}} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach source $sources {
    lassign [eco_position $source] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set position [list [expr {int($sum_x / [llength $sources])}] [expr {int($sum_y / [llength $sources])}]]
  dict set target [$inst getName] $position
  dict set fixed [$inst getName] 1
  puts "eco1: [$inst getName] beside [join [lmap source $sources {$source getName}] {, }]"
}

for {set round 0} {$round < 80} {incr round} {
  if {$round == 40} {
    set pin_limit 100000
  }
  set changed 0
  foreach inst $new_cells {
    if {[dict exists $fixed [$inst getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [eco_neighbours $inst] {
      set position [eco_position $other]
      if {$position ne {}} {
        set sum_x [expr {$sum_x + [lindex $position 0]}]
        set sum_y [expr {$sum_y + [lindex $position 1]}]
        incr count
      }
    }
    if {$count > 0} {
      set position [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
      if {![dict exists $target [$inst getName]] || [dict get $target [$inst getName]] ne $position} {
        set changed 1
      }
      dict set target [$inst getName] $position
    }
  }
  if {!$changed && $round >= 40} {
    break
  }
}
foreach inst $new_cells {
  if {![dict exists $target [$inst getName]]} {
    error "eco1: no placed neighbour for [$inst getName]"
  }
  $inst setLocation {*}[dict get $target [$inst getName]]
  $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Fillers come out for the legalizer and go back afterwards wherever no new
# cell overlaps them. Start cells are locked, so only new cells move.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
# The clock tree keeps its wires, so no new cell may sit under or beside the
# clock's wires and vias on M1 and M2, where its pins would be shut in. New
# cells keep a site free on each side for their own wires.
set clock_boxes [file join $stage clock_shapes.txt]
exec python3 [file join $flow_root scripts def_hold.py] shapes --def [file join [stage_dir eco1_logic] $design.def] \
  --lef $platform_dir/lef/asap7_tech_1x_201209.lef --use CLOCK --layers M1 M2 --out $clock_boxes >@ stdout
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_margin 0.1       ;# um
set blockages {}
set channel [open $clock_boxes]
foreach line [split [string trim [read $channel]] \n] {
  lassign [lmap value $line {expr {int(round($value * $dbu))}}] x0 y0 x1 y1
  set margin [expr {int(round($clock_margin * $dbu))}]
  lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}
close $channel

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

# FILLERS
set taken {}
foreach inst $new_cells {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped {}
foreach entry $fillers {
  lassign $entry name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set overlaps 0
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 1] > $x && [lindex $span 0] < $x_max} {
        set overlaps 1
        break
      }
    }
  }
  if {$overlaps} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco1: [llength $fillers] fillers, $restored put back, [llength $dropped] taken out"
set filler_masters [concat {*}[lmap tag $flavours {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
filler_placement -prefix ECO1_FILLER_ $filler_masters
check_placement -verbose

# LISTS
set channel [open [file join $stage removed_fillers.txt] w]
foreach name [lsort $dropped] {
  puts $channel $name
}
close $channel
set channel [open [file join $stage displacement.txt] w]
foreach inst $new_cells {
  lassign [dict get $target [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  puts $channel [format "%s %.2f" [$inst getName] [um [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]]
}
close $channel

save_stage eco1_place
