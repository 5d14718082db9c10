source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] held_route.tcl]

# An ECO round on a routed layout: the edits come as a script of netlist
# commands (insert_buffer, replace_cell, repair_timing and the like). New
# cells go into the free sites nearest their nets with every other cell
# locked, and only the nets whose pins were added, removed or moved are
# routed again, in the held copy, as the ECO stages of releases 1.1 and 1.2
# do. Every other wire stays as it was.
set edits [env_or ECO_ROUND_SCRIPT ""]
if {$edits eq "" || ![file exists $edits]} {
  error "eco: ECO_ROUND must name the script of edits"
}
set eco_from [env_or ECO_FROM eco2_finish]
set ::clock_tree_built 1
load_stage $eco_from
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set stage [stage_dir eco]
file mkdir $stage
run_hook eco_start

# BEFORE
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# EDITS
# The edits see the extracted parasitics of the start.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $stage start.spef]
read_spef [file join $stage start.spef]
read_budgets
source $edits

# PLACEMENT
# A new cell starts at the mean of its placed neighbours. The fillers within
# two rows and ten sites of it make room, and the legalizer moves only new and
# resized cells; new fillers close the gaps.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells $inst
  }
}
set fillers {}
foreach inst $new_cells {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ni {NONE UNPLACED}} {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] has no placed neighbour"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set reach_x [expr {10 * round($site_width * 1000)}]
  set reach_y [expr {2 * round($row_height * 1000)}]
  foreach filler [$block getInsts] {
    if {![string match FILLER* [[$filler getMaster] getName]]} {
      continue
    }
    lassign [$filler getLocation] fx fy
    if {abs($fx - $x) <= $reach_x && abs($fy - $y) <= $reach_y} {
      dict set fillers [$filler getName] $filler
    }
  }
}
foreach filler [dict values $fillers] {
  odb::dbInst_destroy $filler
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement [concat {*}[lmap tag $flavours {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
puts "eco: [llength $new_cells] new cells placed, [dict size $fillers] fillers taken out"

# TOUCHED NETS
# A net whose pins changed, or that reaches a new, moved or resized cell,
# loses its wires and is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_names [file join $stage touched_nets.txt] [dict keys $touched]
puts "eco: [dict size $touched] nets to route again"
save_stage eco
