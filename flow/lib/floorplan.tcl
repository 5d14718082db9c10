# MACROS

proc place_macro_snapped {inst x y orient} {
  set x [snap_down $x $::site_width $::core_left]
  set y [snap_down $y $::macro_y_step]
  set x [align_pins_to_tracks $inst $x $orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-28s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# A macro's pin column is moved west onto the M5 tracks, so that vias onto
# its pins sit on their centres. Macros flush with a core edge keep their
# place.
proc align_pins_to_tracks {inst x orient} {
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  foreach edge [list $::core_left $::core_right $::core_notch_x] {
    if {abs($x - $edge) < $::site_width || abs($x + $width - $edge) < $::site_width} {
      return $x
    }
  }
  set pin_x {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      break
    }
  }
  if {[string match *Y* $orient] || $orient eq "R180"} {
    set pin_x [expr {$width - $pin_x}]
  }
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set offset [expr {fmod($x + $pin_x - [um $origin], [um $step])}]
  return [expr {round(($x - $offset) * 1000.0) / 1000.0}]
}

# Blocks M5 over the lowest pin of each macro that stands on the core's south
# edge, from the die edge to just above the pin, on the macro's pin side,
# except where a port needs that M5.
proc guard_corner_pins {height reach} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set guarded 0
  foreach inst [$block getInsts] {
    if {![$inst isBlock] || abs([um [[$inst getBBox] yMin]] - $::core_bottom) > 0.001} {
      continue
    }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set top [expr {$::core_bottom + $height}]
    if {[string match *Y* [$inst getOrient]]} {
      set guard [list [expr {$x1 - 0.1}] 0.0 [expr {$x1 + $reach}] $top]
    } else {
      set guard [list [expr {$x0 - $reach}] 0.0 [expr {$x0 + 0.1}] $top]
    }
    lassign $guard g0 h0 g1 h1
    set port {}
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        set pin [$bpin getBBox]
        if {[um [$pin xMin]] < $g1 && [um [$pin xMax]] > $g0 && [um [$pin yMin]] < $h1} {
          set port [$bterm getName]
        }
      }
    }
    if {$port ne ""} {
      puts "no corner guard at [$inst getName]: the port $port needs M5 there"
      continue
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    odb::dbObstruction_create $block $m5 {*}[lmap value $guard {expr {round($value * $dbu)}}]
    incr guarded
  }
  puts "guarded the corner pins of $guarded macros"
}

proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $boxes
}

# Adds the span x0 to x1 to a sorted list of disjoint spans, joining those
# that overlap or lie closer than a macro halo pair.
proc merge_span {spans x0 x1} {
  set merged {}
  foreach span [lsort -real -index 0 [concat $spans [list [list $x0 $x1]]]] {
    lassign $span u0 u1
    if {$merged ne {} && $u0 <= [lindex $merged end 1] + 2 * $::macro_halo} {
      lset merged end 1 [expr {max([lindex $merged end 1], $u1)}]
    } else {
      lappend merged [list $u0 $u1]
    }
  }
  return $merged
}

# Right and top ends of the core at a macro, since the L has two of each.
proc core_limits {box} {
  lassign $box x0 y0 x1 y1
  set right [expr {$y1 > $::core_notch_y ? $::core_notch_x : $::core_right}]
  set top [expr {$x1 > $::core_notch_x ? $::core_notch_y : $::core_top}]
  return [list $::core_left $::core_bottom $right $top]
}

# Rows in a gap that is too narrow for taps and useful logic are blocked:
# between macros under narrow_gap, and between a macro and the core edge
# under edge_keepout.
proc block_narrow_gaps {} {
  set boxes [macro_boxes]
  set blocked 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lassign [core_limits $box] left bottom right top
    set east [list $right $::edge_keepout]
    set north [list $top $::edge_keepout]
    foreach other $boxes {
      lassign $other u0 v0 u1 v1
      if {$other eq $box} {
        continue
      }
      if {$v0 < $y1 && $v1 > $y0 && $u0 >= $x1 && $u0 < [lindex $east 0]} {
        set east [list $u0 $::narrow_gap]
      }
      if {$u0 < $x1 && $u1 > $x0 && $v0 >= $y1 && $v0 < [lindex $north 0]} {
        set north [list $v0 $::narrow_gap]
      }
    }
    lassign $east edge limit
    if {$edge - $x1 > 0.001 && $edge - $x1 < $limit} {
      create_blockage -region [list $x1 $y0 $edge $y1]
      incr blocked
    }
    lassign $north edge limit
    if {$edge - $y1 > 0.001 && $edge - $y1 < $limit} {
      create_blockage -region [list $x0 $y1 $x1 $edge]
      incr blocked
    }
    if {$x0 - $left > 0.001 && $x0 - $left < $::edge_keepout} {
      create_blockage -region [list $left $y0 $x0 $y1]
      incr blocked
    }
    if {$y0 - $bottom > 0.001 && $y0 - $bottom < $::edge_keepout} {
      create_blockage -region [list $x0 $bottom $x1 $y0]
      incr blocked
    }
  }
  puts "blocked $blocked narrow gaps"
  cut_rows_at_blockages
}

# Rows are cut where a hard blockage covers them, so that end caps and taps
# land only on rows that cells can use.
proc cut_rows_at_blockages {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [[$blockage getBBox] getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach cut $boxes {
      lassign $cut u0 v0 u1 v1
      if {$v0 >= $y1 || $v1 <= $y0} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$u1 <= $x0 || $u0 >= $x1} {
          lappend kept $piece
          continue
        }
        if {$u0 > $x0} {
          lappend kept [list $x0 $u0]
        }
        if {$u1 < $x1} {
          lappend kept [list $u1 $x1]
        }
      }
      set pieces $kept
    }
    if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set origin [lindex [$row getOrigin] 0]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece x0 x1
      set first [expr {$origin + int(ceil(($x0 - $origin) / double($step))) * $step}]
      set count [expr {int(floor(($x1 - $first) / double($step)))}]
      if {$count > 0} {
        odb::dbRow_create $block ${name}_$index $site $first $y0 $orient HORIZONTAL $count $step
        incr index
      }
    }
  }
}

# PINS

proc ports_named {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend found [list -1 $name]
    } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base} {
      lappend found [list $bit $name]
    }
  }
  if {$found eq {}} {
    error "no port named $base"
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Places ports in a row along one edge, from start in the given direction
# (1 or -1), on the layer that runs across that edge, one pitch apart.
proc place_pin_row {bases edge start direction {pitch {}}} {
  if {$pitch eq {}} {
    set pitch $::pin_pitch
  }
  switch $edge {
    west { set layer M4; set fixed 0.0 }
    notch_west { set layer M4; set fixed $::notch_x }
    south { set layer M5; set fixed 0.0 }
    notch_south { set layer M5; set fixed $::notch_y }
    default { error "unknown edge $edge" }
  }
  set position $start
  foreach base $bases {
    foreach name [ports_named $base] {
      set along [snap_down $position 0.048 0.012]
      # The router takes the notch for an obstruction, so pins on the notch
      # edges stop short of it by the M4 and M5 end-of-line keep-out.
      if {$edge in {west south}} {
        set inward [expr {$::pin_depth / 2.0}]
      } else {
        set inward [expr {-$::pin_depth / 2.0 - $::notch_pin_gap}]
      }
      if {$layer eq "M4"} {
        set location [list [expr {$fixed + $inward}] $along]
        set size [list $::pin_depth 0.024]
      } else {
        set location [list $along [expr {$fixed + $inward}]]
        set size [list 0.024 $::pin_depth]
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size
      set position [expr {$position + $direction * $pitch}]
    }
  }
  return $position
}

# Blocks M5 along a macro's pin edge, from just inside it to reach um out, so
# that the router takes the pins on M4 from the channel instead of dropping
# vias onto them.
proc guard_pin_column {inst reach} {
  set box [$inst getBBox]
  if {[string match *Y* [$inst getOrient]]} {
    set edge [um [$box xMax]]
    set guard [list [expr {$edge - 0.1}] [um [$box yMin]] [expr {$edge + $reach}] [um [$box yMax]]]
  } else {
    set edge [um [$box xMin]]
    set guard [list [expr {$edge - $reach}] [um [$box yMin]] [expr {$edge + 0.1}] [um [$box yMax]]]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M5] \
    {*}[lmap value $guard {expr {round($value * $dbu)}}]
  puts "guarded the pin column of [$inst getName]"
}
