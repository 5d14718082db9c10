# Routing of some nets of a routed layout, with every other net held.
#
# The listed nets are routed in a scratch copy read from a DEF in which every
# other net is a special net with its wires as special wires of the same
# shapes, which the router takes as fixed metal. Their new wiring is then
# spliced into the start DEF net by net, so every other line of the layout
# stays as it was. The router moves the wires of neighbours as soon as they
# are ordinary nets, and neither dont_touch nor routing them first stops it.

set hold_script [file join $flow_root scripts def_hold.py]
set cell_lefs [lmap tag $flavours {string cat $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef}]

# SCRATCH COPY
# The copy is read from the DEF, since special wiring is written there.
proc held_copy {start_def touched_file scratch_def {strip_file ""}} {
  set strip [expr {$strip_file eq "" ? {} : [list --strip $strip_file]}]
  exec python3 $::hold_script hold --def $start_def --lef $::platform_dir/lef/asap7_tech_1x_201209.lef \
    --touched $touched_file {*}$strip --out $scratch_def >@ stdout
  read_physical
  read_def $scratch_def
  set ::block [ord::get_db_block]
  set ::released {}
  set ::cleared_spots {}
  set ::blockage_shapes {}
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-M7 0.15
}

# RELEASE
# A held net that shuts a pin in, or that the router's last violations name,
# becomes an ordinary net without wires and is routed again with the others.
# Nets of the kept set (the clock trunks) are never released.
proc release_nets {names kept} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || $name in {VDD VSS} || [dict exists $kept $name]} {
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    $net clearSpecial
    lappend ::released $name
    incr count
  }
  return $count
}

proc read_names {path} {
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# Grown blockages of the copy that meet a window are cut back to the shape
# they stand for, and listed. ::blockage_shapes maps each grown blockage to
# that shape.
proc clear_blockages {window reason} {
  lassign $window x0 y0 x1 y1
  set count 0
  foreach obstruction [$::block getObstructions] {
    if {![dict exists $::blockage_shapes $obstruction]} {
      continue
    }
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend ::cleared_spots [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $reason]
      set shape [dict get $::blockage_shapes $obstruction]
      dict unset ::blockage_shapes $obstruction
      odb::dbObstruction_destroy $obstruction
      set exact [odb::dbObstruction_create $::block $layer {*}$shape]
      $exact setEffectiveWidth [$layer getWidth]
      incr count
    }
  }
  return $count
}

# ROUTING
# Each attempt routes what is unrouted. After a pin without access, the held
# nets over the cell are released and any grown blockage over it cut back; after
# violations, the held nets that they name, or those within a micron of them
# on M1 to M3, are released.
proc route_held {stage kept {attempts 8}} {
  set drc_file [file join $stage drc.rpt]
  set near_file [file join $stage near.txt]
  set ::violations -1
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    global_route -congestion_report_file [file join $stage congestion.rpt]
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $drc_file \
        -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
        -top_routing_layer [lindex [split $::signal_layers -] end] \
        -droute_end_iter 64 -verbose 0 -no_timing
    }]
    set output [utl::teeStringEnd]

    if {$failed} {
      if {![regexp {No access point for ([^ ]+)/[^/ ]+ \(} $output -> blocked]} {
        error "held route: the router stopped: [lindex [split [string trim $output] \n] end]"
      }
      exec python3 $::hold_script near --def [held_scratch_def $stage] --lef {*}$::cell_lefs --inst $blocked \
        --out $near_file >@ stdout
      set count [release_nets [read_names $near_file] $kept]
      set inst [$::block findInst $blocked]
      set cleared 0
      if {$inst ne "NULL"} {
        set box [$inst getBBox]
        set cleared [clear_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "access of $blocked"]
      }
      puts "held route: attempt $attempt, no access to $blocked, $count held nets released, $cleared blockages cleared"
      if {$count == 0 && $cleared == 0} {
        error "held route: nothing to release around $blocked"
      }
      continue
    }

    set names {}
    set boxes {}
    set ::violations 0
    set channel [open $drc_file]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" $line]} {
        incr ::violations
      }
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend boxes "$x0,$y0,$x1,$y1"
      }
    }
    close $channel
    puts "held route: attempt $attempt, $::violations violations"
    if {$::violations == 0} {
      break
    }
    if {[release_nets [lsort -unique $names] $kept] > 0} {
      continue
    }
    exec python3 $::hold_script near --def [held_scratch_def $stage] --lef {*}$::cell_lefs \
      --box {*}[lsort -unique $boxes] --layers M1 M2 M3 --margin 1000 --out $near_file >@ stdout
    if {[release_nets [read_names $near_file] $kept] > 0} {
      continue
    }
    set cleared 0
    foreach box [lsort -unique $boxes] {
      lassign [lmap value [split $box ,] {expr {round($value * 1000)}}] x0 y0 x1 y1
      incr cleared [clear_blockages [list [expr {$x0 - 1000}] [expr {$y0 - 1000}] [expr {$x1 + 1000}] [expr {$y1 + 1000}]] \
        "router violation at $box"]
    }
    puts "held route: attempt $attempt, $cleared grown blockages cut back at the violations"
    if {$cleared == 0} {
      break
    }
  }
}

proc held_scratch_def {stage} {
  return [file join $stage scratch.def]
}

# LISTS
proc write_names {path names} {
  set channel [open $path w]
  puts $channel [join [lsort $names] \n]
  close $channel
}

# SPLICE
# The new wires of the copy replace those of their nets in the start DEF, and
# every other line stays as it was. The layout is then read whole and checked
# by the router and the antenna checker.
proc splice_held {stage start_def routed_def rerouted_file} {
  set spliced_def [file join $stage spliced.def]
  exec python3 $::hold_script splice --def $start_def --routed $routed_def --touched $rerouted_file \
    --out $spliced_def >@ stdout
  read_libraries
  read_physical
  read_def $spliced_def
  read_constraints
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  detailed_route -check_only -output_drc [file join $stage drc.rpt] \
    -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
    -top_routing_layer [lindex [split $::signal_layers -] end]
  check_antennas -report_file [file join $stage antenna.rpt]
}
