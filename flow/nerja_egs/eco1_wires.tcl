source [file join [file dirname [info script]] setup.tcl]

# ECO 1, new wires: the nets that gained, lost or moved a pin are routed in a
# scratch copy of the layout in which every other net is held as fixed metal.
# The router moves the wires of neighbours to make way as soon as they are
# ordinary nets, and neither dont_touch nor routing them first stops it.
set stage [stage_dir eco1_wires]
file mkdir $stage
set hold_script [file join $flow_root scripts def_hold.py]
set start_def [file join [stage_dir eco1_clock] $design.def]
set scratch_def [file join $stage scratch.def]

set touched {}
foreach list_file [list [file join [stage_dir eco1_logic] touched_nets.txt] [file join [stage_dir eco1_clock] touched_nets.txt]] {
  set channel [open $list_file]
  foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
  }
  close $channel
}
set channel [open [file join $stage touched_nets.txt] w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
exec python3 $hold_script hold --def $start_def --lef $platform_dir/lef/asap7_tech_1x_201209.lef \
  --touched [file join $stage touched_nets.txt] --out $scratch_def >@ stdout

# The scratch copy is read from the DEF, since special wiring is written there.
read_physical
read_def $scratch_def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# RELEASE
# A held net that shuts a new pin in, or that the router's last violations
# name, becomes an ordinary net without wires and is routed again with the
# others. Clock nets are never released.
set released {}
proc release_nets {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || $name in {VDD VSS} || [$net getSigType] eq "CLOCK"} {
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

set cell_lefs [lmap tag $flavours {string cat $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef}]
set drc_file [file join $stage drc.rpt]
set violations -1
for {set attempt 1} {$attempt <= 8} {incr attempt} {
  global_route -congestion_report_file [file join $stage congestion.rpt]
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_file \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] end] \
      -droute_end_iter 64 -verbose 0 -no_timing
  }]
  set output [utl::teeStringEnd]

  if {$failed} {
    if {![regexp {No access point for ([^ ]+)/[^/ ]+ \(} $output -> blocked]} {
      error "eco1: the router stopped: [lindex [split [string trim $output] \n] end]"
    }
    exec python3 $hold_script near --def $scratch_def --lef {*}$cell_lefs --inst $blocked \
      --out [file join $stage near.txt] >@ stdout
    set channel [open [file join $stage near.txt]]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set count [release_nets $names]
    puts "eco1: attempt $attempt, no access to $blocked, $count held nets released"
    if {$count == 0} {
      error "eco1: nothing to release around $blocked"
    }
    continue
  }

  # Where every net of a violation is routed already, the held nets with
  # wires within a micron of it on M1 to M3 make way.
  set names {}
  set boxes {}
  set violations 0
  set channel [open $drc_file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes "$x0,$y0,$x1,$y1"
    }
  }
  close $channel
  puts "eco1: attempt $attempt, $violations violations"
  if {$violations == 0} {
    break
  }
  if {[release_nets [lsort -unique $names]] > 0} {
    continue
  }
  exec python3 $hold_script near --def $scratch_def --lef {*}$cell_lefs --box {*}[lsort -unique $boxes] \
    --layers M1 M2 M3 --margin 1000 --out [file join $stage near.txt] >@ stdout
  set channel [open [file join $stage near.txt]]
  set names [split [string trim [read $channel]] \n]
  close $channel
  if {[release_nets $names] == 0} {
    break
  }
}

set channel [open [file join $stage released_nets.txt] w]
puts $channel [join [lsort $released] \n]
close $channel
set channel [open [file join $stage rerouted_nets.txt] w]
puts $channel [join [lsort [concat [dict keys $touched] $released]] \n]
close $channel
puts "eco1: [dict size $touched] touched nets and [llength $released] released nets routed"
if {$violations != 0} {
  error "eco1: $violations router violations left"
}

write_def [file join $stage $design.def]
write_db [file join $stage $design.odb]
