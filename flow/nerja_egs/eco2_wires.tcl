source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] held_route.tcl]

# ECO 2, clock spacing: the nets that the measure finds too close to the
# clock's wiring are routed again in the held copy of release 1.1. In the
# copy the clock set's metal is drawn as blockages grown by the rule's
# spacing less the default one, which keeps the rule's spacing to the clock
# alone and never between the rerouted nets and other metal. Its wires can't
# stay as held wiring under the blockages, since the router counts that as
# shorts.
set stage [stage_dir eco2_wires]
file mkdir $stage
set start_def [file join [stage_dir eco1_finish] $design.def]
set measure_dir [stage_dir eco2_measure]
set found [read_names [file join $measure_dir found_nets.txt]]
if {![llength $found]} {
  error "eco2: the measure found no net to route"
}
write_names [file join $stage touched_nets.txt] $found
held_copy $start_def [file join $stage touched_nets.txt] [held_scratch_def $stage] [file join $measure_dir clock_set.txt]

# CLOCK SET
set kept {}
foreach name [read_names [file join $measure_dir clock_set.txt]] {
  dict set kept $name 1
}

# BLOCKAGES
# The router keeps the default spacing to a blockage of the default width, so
# each box is given that width whatever its size. On M1 and M2 a grown box
# that meets a pin of a net to be routed, itself grown by the default
# spacing, would take the pin's access: the shape is blocked as drawn there,
# and the spot is listed.
set tech [[ord::get_db] getTech]
set bin_size 2000
set pin_windows {}
foreach name $found {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set grow [[$tech findLayer M2] getSpacing]
    set window [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    for {set bx [expr {[lindex $window 0] / $bin_size}]} {$bx <= [lindex $window 2] / $bin_size} {incr bx} {
      for {set by [expr {[lindex $window 1] / $bin_size}]} {$by <= [lindex $window 3] / $bin_size} {incr by} {
        dict lappend pin_windows "$bx,$by" $window
      }
    }
  }
}

# A port's pin is metal of its net in the copy too, and a blockage that meets
# it counts as a short. The clock set's shapes are cut back from the port
# pins, grown by a margin for the pins' line ends, and the spots are listed.
set port_margin 100
set port_windows {}
foreach bterm [$block getBTerms] {
  if {![dict exists $kept [[$bterm getNet] getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend port_windows [list [[$box getTechLayer] getName] [expr {[$box xMin] - $port_margin}] \
        [expr {[$box yMin] - $port_margin}] [expr {[$box xMax] + $port_margin}] [expr {[$box yMax] + $port_margin}] \
        [$bterm getName]]
    }
  }
}

# The parts of a box outside a window.
proc box_outside {box window} {
  lassign $box x0 y0 x1 y1
  lassign $window wx0 wy0 wx1 wy1
  if {$x0 >= $wx1 || $x1 <= $wx0 || $y0 >= $wy1 || $y1 <= $wy0} {
    return [list $box]
  }
  set pieces {}
  if {$x0 < $wx0} {
    lappend pieces [list $x0 $y0 $wx0 $y1]
  }
  if {$x1 > $wx1} {
    lappend pieces [list $wx1 $y0 $x1 $y1]
  }
  set mx0 [expr {max($x0, $wx0)}]
  set mx1 [expr {min($x1, $wx1)}]
  if {$y0 < $wy0} {
    lappend pieces [list $mx0 $y0 $mx1 $wy0]
  }
  if {$y1 > $wy1} {
    lappend pieces [list $mx0 $wy1 $mx1 $y1]
  }
  return $pieces
}

set added 0
set channel [open [file join $measure_dir rings.txt]]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line layer_name x0 y0 x1 y1 shape_x0 shape_y0 shape_x1 shape_y1 net
  set layer [$tech findLayer $layer_name]
  if {$layer_name in {M1 M2} && [list $x0 $y0 $x1 $y1] ne [list $shape_x0 $shape_y0 $shape_x1 $shape_y1]} {
    set windows {}
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        if {[dict exists $pin_windows "$bx,$by"]} {
          lappend windows {*}[dict get $pin_windows "$bx,$by"]
        }
      }
    }
    foreach window $windows {
      lassign $window px0 py0 px1 py1 pin
      if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
        lappend cleared_spots [list $layer_name $x0 $y0 $x1 $y1 "access of $pin beside $net"]
        lassign [list $shape_x0 $shape_y0 $shape_x1 $shape_y1] x0 y0 x1 y1
        break
      }
    }
  }
  set boxes [list [list $x0 $y0 $x1 $y1]]
  foreach window $port_windows {
    if {[lindex $window 0] ne $layer_name} {
      continue
    }
    set cut {}
    foreach box $boxes {
      lappend cut {*}[box_outside $box [lrange $window 1 4]]
    }
    if {$cut ne $boxes} {
      lappend cleared_spots [list $layer_name {*}[lrange $window 1 4] "port pin of [lindex $window 5]"]
      set boxes $cut
    }
  }
  foreach box $boxes {
    set obstruction [odb::dbObstruction_create $block $layer {*}$box]
    if {[$layer getType] eq "ROUTING"} {
      $obstruction setEffectiveWidth [$layer getWidth]
    }
    if {[llength $boxes] == 1 && $box ne [list $shape_x0 $shape_y0 $shape_x1 $shape_y1]} {
      dict set blockage_shapes $obstruction [list $shape_x0 $shape_y0 $shape_x1 $shape_y1]
    }
    incr added
  }
}
close $channel
puts "eco2: $added blockages for the clock set's shapes, [llength $cleared_spots] not grown beside pins"

# ROUTE
route_held $stage $kept

set spots {}
foreach spot $cleared_spots {
  lassign $spot layer_name x0 y0 x1 y1 reason
  lappend spots [format "%s %.3f %.3f %.3f %.3f # %s" $layer_name [um $x0] [um $y0] [um $x1] [um $y1] $reason]
}
set cleared_spots [lsort -unique $spots]
write_names [file join $stage spots.txt] $cleared_spots
write_names [file join $stage released_nets.txt] $released
write_names [file join $stage rerouted_nets.txt] [concat $found $released]
puts "eco2: [llength $found] found nets and [llength $released] released nets routed, [llength $cleared_spots] spots listed"
if {$violations != 0} {
  error "eco2: $violations router violations left"
}

write_def [file join $stage $design.def]
write_db [file join $stage $design.odb]
