# INPUTS
set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(ROUTED_DEF)
set netlist_file $::env(ROUTED_NETLIST)
set sdc_file $::env(SDC_FILE)
set out_dir $::env(REPORT_DIR)
set plan_file $::env(BUS_PLAN)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
file mkdir $out_dir

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL SRAM} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}

# Only the flavours that the routed netlist uses are read, at the slow corner.
set channel [open $netlist_file]
set netlist_text [read $channel]
close $channel
set flavours [lsort -unique [regexp -all -inline {_ASAP7_75t_(?:SL|L|R)\M} $netlist_text]]
unset netlist_text
if {![llength $flavours]} {
  error "no ASAP7 cells in $netlist_file"
}
foreach flavour $flavours {
  set vt [dict get {_ASAP7_75t_R RVT _ASAP7_75t_L LVT _ASAP7_75t_SL SLVT} $flavour]
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*] 0]
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# BUS PLAN
# The plan is plain Tcl. Its regions are in database coordinates, in um.
source $plan_file
if {![info exists bus_groups] || ![info exists bus_layers]} {
  error "$plan_file sets no bus_groups or no bus_layers"
}
set bank_group {}
set group_region {}
foreach {group plan} $bus_groups {
  set region [dict get $plan region]
  if {[llength $region] != 4} {
    error "$plan_file: the region of $group is not x0 y0 x1 y1"
  }
  dict set group_region $group $region
  foreach bank [dict get $plan banks] {
    if {[dict exists $bank_group $bank]} {
      error "$plan_file: bank $bank is in two groups"
    }
    dict set bank_group $bank $group
  }
}
if {![regexp {^M(\d+)-M(\d+)$} $bus_layers -> low_level high_level]} {
  error "$plan_file: bus_layers $bus_layers is not a range such as M5-M7"
}

# Wire more than this far from every pin of its net is a long run. The router
# reaches a pin within its global routing cell (0.57 um), so the margin covers
# every way into a pin with room to spare.
set long_run_margin 2.0    ;# um

# DESIGN AND PARASITICS
read_def $def_file
# The extracted parasitics reach the timer only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $out_dir extracted.spef]
read_spef [file join $out_dir extracted.spef]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins_off_wire 0

# BUS NAMES
# Registers that launch each bus, as the RTL names them.
set candidate_pattern {*u_bank_%d.cand_*}
set verdict_pattern {u_tournament.vrd*}
set window_pattern {u_front.win_*}
set tournament_prefix u_tournament.
set bank_prefix_pattern {(?:^|\.)u_bank_(\d+)\.}

# ROUTED WIRES

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]
}

proc layer_level {layer} {
  return [$layer getRoutingLevel]
}

# The routed wire of a net as a graph of points per layer. DEF routes carry
# no junctions, so points are joined by position, and a segment is split at
# every point of the same layer that lies on it. Overlapping segments give an
# edge once.
proc wire_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net [$net getName] is not routed"
  }
  set segments {}
  set vias {}
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    set level [layer_level [$path cget -layer]]
    while {[$iterator getNextShape $shape]} {
      set point [$shape cget -point]
      set next_x [$point getX]
      set next_y [$point getY]
      set next_level [layer_level [$shape cget -layer]]
      set item [$shape cget -shape]
      if {[$item isVia]} {
        lappend vias [list $x $y $level $next_level]
      } elseif {[$item isSegment]} {
        lappend segments [list $level $x $y $next_x $next_y]
      }
      lassign [list $next_x $next_y $next_level] x y level
    }
  }
  odb::delete_dbWirePathShape $shape
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $iterator

  set rows {}
  set columns {}
  set points {}
  foreach segment $segments {
    lassign $segment level x0 y0 x1 y1
    dict set points "$x0 $y0 $level" 1
    dict set points "$x1 $y1 $level" 1
  }
  foreach via $vias {
    lassign $via x y level next_level
    dict set points "$x $y $level" 1
    dict set points "$x $y $next_level" 1
  }
  foreach node [dict keys $points] {
    lassign $node x y level
    dict lappend rows "$level $y" $x
    dict lappend columns "$level $x" $y
  }

  set edges {}
  foreach segment $segments {
    lassign $segment level x0 y0 x1 y1
    if {$y0 == $y1} {
      set low [expr {min($x0, $x1)}]
      set high [expr {max($x0, $x1)}]
      set stops [lsort -integer -unique [lmap x [dict get $rows "$level $y0"] {
        expr {$x >= $low && $x <= $high ? $x : [continue]}
      }]]
      foreach a [lrange $stops 0 end-1] b [lrange $stops 1 end] {
        lappend edges [list "$a $y0 $level" "$b $y0 $level" [expr {$b - $a}] $level]
      }
    } else {
      set low [expr {min($y0, $y1)}]
      set high [expr {max($y0, $y1)}]
      set stops [lsort -integer -unique [lmap y [dict get $columns "$level $x0"] {
        expr {$y >= $low && $y <= $high ? $y : [continue]}
      }]]
      foreach a [lrange $stops 0 end-1] b [lrange $stops 1 end] {
        lappend edges [list "$x0 $a $level" "$x0 $b $level" [expr {$b - $a}] $level]
      }
    }
  }
  foreach via $vias {
    lassign $via x y level next_level
    lappend edges [list "$x $y $level" "$x $y $next_level" 0 0]
  }
  set unique {}
  foreach edge $edges {
    lassign $edge a b
    dict set unique [lsort [list $a $b]] $edge
  }
  set edges [dict values $unique]
  set neighbours {}
  foreach edge $edges {
    lassign $edge a b length level
    dict lappend neighbours $a [list $b $length $level]
    dict lappend neighbours $b [list $a $length $level]
  }
  return [list [dict keys $points] $neighbours $edges]
}

# Graph nodes under a pin's shapes; the nearest node when none lies under them.
proc pin_nodes {iterm nodes} {
  set found {}
  set nearest {}
  set best 1e18
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    set level [$layer getRoutingLevel]
    foreach node $nodes {
      lassign $node x y node_level
      set dx [expr {max([$rect xMin] - $x, 0, $x - [$rect xMax])}]
      set dy [expr {max([$rect yMin] - $y, 0, $y - [$rect yMax])}]
      if {$node_level == $level && $dx == 0 && $dy == 0} {
        lappend found $node
      } elseif {$dx + $dy < $best} {
        set best [expr {$dx + $dy}]
        set nearest $node
      }
    }
  }
  if {[llength $found]} {
    return $found
  }
  # A route may stop short of a pin by its access via; half a micron covers that.
  if {$nearest ne "" && $best <= 0.5 * $::dbu} {
    incr ::pins_off_wire
    return [list $nearest]
  }
  error "no routed wire of [[$iterm getNet] getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# {length layers} of the routed wire from a net's driver to each of its
# loads, in microns, kept per net with the edges of the net and the way back
# from each load to the driver.
proc net_runs {net} {
  set name [$net getName]
  if {[info exists ::net_runs($name)]} {
    return $::net_runs($name)
  }
  lassign [wire_graph $net] nodes neighbours edges
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "net $name has no driving instance pin"
  }
  set distance {}
  set layers {}
  set previous {}
  set queue {}
  foreach node [pin_nodes $driver $nodes] {
    dict set distance $node 0
    dict set layers $node {}
    lappend queue $node
  }
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set here [dict get $distance $node]
    if {![dict exists $neighbours $node]} {
      continue
    }
    foreach neighbour [dict get $neighbours $node] {
      lassign $neighbour next length level
      set there [expr {$here + $length}]
      if {![dict exists $distance $next] || $there < [dict get $distance $next]} {
        dict set distance $next $there
        set used [dict get $layers $node]
        if {$length > 0} {
          set used [lsort -integer -unique [concat $used $level]]
        }
        dict set layers $next $used
        dict set previous $next [list $node $length $level]
        lappend queue $next
      }
    }
  }
  set runs {}
  set ends {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set best ""
    foreach node [pin_nodes $iterm $nodes] {
      if {[dict exists $distance $node] && ($best eq "" || [dict get $distance $node] < [dict get $distance $best])} {
        set best $node
      }
    }
    if {$best eq ""} {
      error "the routed wire of $name does not join [[$iterm getInst] getName]"
    }
    dict set runs [iterm_name $iterm] [list [expr {[dict get $distance $best] / double($::dbu)}] [dict get $layers $best]]
    dict set ends [iterm_name $iterm] $best
  }
  set ::net_runs($name) $runs
  set ::net_edges($name) $edges
  set ::net_ways($name) [list $previous $ends]
  return $runs
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc merge_layers {a b} {
  return [lsort -integer -unique [concat $a $b]]
}

# {length layers} of a timing path: the routed wire of every net on it, and
# the layers of the bus's own nets, which end at the first cell that is not
# a buffer or an inverter.
proc path_run {path} {
  set length 0.0
  set layers {}
  set driver ""
  set on_bus 1
  foreach pin [lindex $path 2] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_property $pin direction] eq "output"} {
      set driver $iterm
      continue
    }
    if {$driver eq ""} {
      continue
    }
    lassign [dict get [net_runs [$iterm getNet]] [iterm_name $iterm]] wire used
    set length [expr {$length + $wire}]
    if {$on_bus} {
      set layers [merge_layers $layers $used]
      set on_bus [is_repeater [[[$iterm getInst] getMaster] getName]]
    }
    set driver ""
  }
  return [list $length $layers]
}

# LONG RUNS

# Pin boxes of a net, widened by the long-run margin.
proc pin_zones {net} {
  set margin [expr {round($::long_run_margin * $::dbu)}]
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  lappend boxes {*}[lmap bterm [$net getBTerms] { $bterm getBBox }]
  return [lmap box $boxes {
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }]
}

# The part of a straight edge that lies outside every zone, in dbu.
proc outside_length {edge zones} {
  lassign $edge a b length
  lassign $a x0 y0
  lassign $b x1 y1
  set horizontal [expr {$y0 == $y1}]
  if {$horizontal} {
    lassign [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $y0] low high across
  } else {
    lassign [list [expr {min($y0, $y1)}] [expr {max($y0, $y1)}] $x0] low high across
  }
  set spans {}
  foreach zone $zones {
    lassign $zone zx0 zy0 zx1 zy1
    if {$horizontal && $across >= $zy0 && $across <= $zy1} {
      lappend spans [list $zx0 $zx1]
    } elseif {!$horizontal && $across >= $zx0 && $across <= $zx1} {
      lappend spans [list $zy0 $zy1]
    }
  }
  set covered 0
  set reached $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    set start [expr {max($start, $reached)}]
    set end [expr {min($end, $high)}]
    if {$end > $start} {
      incr covered [expr {$end - $start}]
      set reached $end
    }
  }
  return [expr {$high - $low - $covered}]
}

# Edges of a net on the way from its driver to some of its loads.
proc way_edges {net loads} {
  lassign $::net_ways([$net getName]) previous ends
  set found {}
  foreach load $loads {
    set node [dict get $ends [iterm_name $load]]
    while {[dict exists $previous $node]} {
      lassign [dict get $previous $node] back length level
      dict set found [list $back $node] [list $back $node $length $level]
      set node $back
    }
  }
  return [dict values $found]
}

# {long all} wire per routing level in um, of whole nets and of the ways from
# the driver to the given loads of shared nets.
proc bus_wire {whole shared} {
  set long {}
  set all {}
  set parts {}
  foreach net $whole {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    net_runs $net
    lappend parts $net $::net_edges([$net getName])
  }
  dict for {net loads} $shared {
    net_runs $net
    lappend parts $net [way_edges $net $loads]
  }
  foreach {net edges} $parts {
    set zones [pin_zones $net]
    foreach edge $edges {
      lassign $edge a b length level
      if {$length == 0} {
        continue
      }
      dict incr all $level $length
      dict incr long $level [outside_length $edge $zones]
    }
  }
  set scale [expr {1.0 / $::dbu}]
  return [list [dict map {level length} $long { expr {$length * $scale} }] \
    [dict map {level length} $all { expr {$length * $scale} }]]
}

proc level_lengths {lengths} {
  set text {}
  foreach level [lsort -integer [dict keys $lengths]] {
    lappend text [format M%d:%.1f $level [dict get $lengths $level]]
  }
  return [join $text " "]
}

proc planned_share {lengths} {
  set total 0.0
  set planned 0.0
  dict for {level length} $lengths {
    set total [expr {$total + $length}]
    if {$level >= $::low_level && $level <= $::high_level} {
      set planned [expr {$planned + $length}]
    }
  }
  return [expr {$total > 0 ? [format "%.1f%%" [expr {100.0 * $planned / $total}]] : "none"}]
}

# STATION CELLS AND BUS NETS

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc db_insts {cells} {
  return [lmap cell $cells { sta::sta_to_db_inst $cell }]
}

proc unit_insts {unit} {
  return [db_insts [get_cells -quiet $unit.*]]
}

# Nets that some cells drive, followed through buffers and inverters.
proc driven_nets {insts} {
  set nets {}
  set frontier {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $nets $net]} {
        continue
      }
      dict set nets $net 1
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $nets]
}

# Loads of a shared tree of nets on the way to some cells: net -> load pins.
proc tree_loads {tree insts} {
  set loads {}
  set frontier {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [dict exists $tree [$iterm getNet]]} {
        lappend frontier $iterm
      }
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {[dict exists $loads $net] && $iterm in [dict get $loads $net]} {
        continue
      }
      dict lappend loads $net $iterm
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [dict exists $tree [$input getNet]]} {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $loads
}

# {registers outside} of some cells against a region in um.
proc region_count {insts region} {
  lassign [lmap value $region { expr {round($value * $::dbu)} }] x0 y0 x1 y1
  set registers 0
  set outside 0
  foreach inst $insts {
    if {![is_register $inst]} {
      continue
    }
    incr registers
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
      incr outside
    }
  }
  return [list $registers $outside]
}

# TIMING QUERIES

# One worst setup path per endpoint of the paths that start at the given
# registers, scan inputs left out, as {cell slack pins}. Path ends are read at
# once, because the next search frees them.
proc endpoint_paths {from_cells} {
  set found {}
  foreach path [find_timing_paths -from $from_cells -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] in {SI SE}} {
      continue
    }
    set pins [lmap point [get_property $path points] { get_property $point pin }]
    lappend found [list [get_cells -of_objects $pin] [get_property $path slack] $pins]
  }
  return $found
}

proc endpoint_cell {path} {
  return [get_full_name [lindex $path 0]]
}

# Clock gates between the clock and the given registers.
proc clock_gates {cells} {
  set gates {}
  foreach cell $cells {
    set instance [sta::sta_to_db_inst $cell]
    set iterm [$instance findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
          set driver $other
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        dict set gates [string map {\\ ""} [[$driver getInst] getName]] 1
        break
      }
      if {![is_repeater $master]} {
        break
      }
      set iterm [[$driver getInst] findITerm A]
    }
  }
  return [dict keys $gates]
}

proc instance_prefix {name} {
  return [regsub {\.[^.]*$} $name ""]
}

proc station_place {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $cells]
  return [list [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [lindex $path 1]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Longest wire among the worst paths to each endpoint.
proc longest_run {paths} {
  set longest 0.0
  set layers {}
  foreach path $paths {
    lassign [path_run $path] length used
    set longest [expr {max($longest, $length)}]
    set layers [merge_layers $layers $used]
  }
  return [list $longest $layers]
}

proc layer_names {levels} {
  return [join [lmap level $levels { string cat M $level }] " "]
}

proc ps {value} {
  return [format %.1f $value]
}

# BANKS
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [get_full_name $cell] 1
}
set banks {}
set bank_macros {}
foreach macro [get_cells -filter "ref_name == fakeram_256x64" *] {
  if {[regexp $bank_prefix_pattern [get_full_name $macro] -> bank]} {
    lappend banks $bank
    dict set bank_macros $bank $macro
  }
}
set banks [lsort -integer -unique $banks]
if {![llength $banks]} {
  error "no bank macros (fakeram_256x64) in $def_file"
}

proc bank_of {name} {
  if {[regexp $::bank_prefix_pattern $name -> bank]} {
    return $bank
  }
  return ""
}

# Registers reached from a set of registers, grouped by their unit's name.
proc reached_groups {paths} {
  set groups {}
  foreach path $paths {
    set cell [endpoint_cell $path]
    if {[dict exists $::registers $cell]} {
      dict set groups [instance_prefix $cell] $cell [lindex $path 0]
    }
  }
  return $groups
}

set rows {}
set report {}
set failures 0

proc note {text} {
  puts $text
  lappend ::report $text
}

proc fail {text} {
  note "FAIL $text"
  incr ::failures
}

note "banks: [llength $banks] ([join $banks { }])"
foreach bank $banks {
  note [format "bank %2d macro centre (%6.1f, %6.1f)" $bank {*}[station_place [dict get $bank_macros $bank]]]
}
note [format "tournament registers centre (%6.1f, %6.1f)" {*}[station_place [get_cells $tournament_prefix*]]]
foreach {group region} $group_region {
  set members [lmap {bank name} $bank_group { expr {$name eq $group ? $bank : [continue]} }]
  note "plan group $group: banks [join $members { }], region $region"
}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {
    format "%.1f %.1f %.1f %.1f" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($dbu)}
    }]
  }]
  note "layout region [$region getName] ([$region getRegionType]): [join $boxes {, }]"
}

# VERDICT STATIONS
# The verdict leaves the tournament once for all banks; a station belongs to
# the bank whose registers its own registers reach.
set verdict_launch [get_cells $verdict_pattern]
if {![llength $verdict_launch]} {
  error "no verdict registers match $verdict_pattern"
}
set verdict_ends [endpoint_paths $verdict_launch]
set verdict_station {}
dict for {unit members} [reached_groups $verdict_ends] {
  if {[string match $tournament_prefix* $unit.]} {
    continue
  }
  set cells [dict values $members]
  set targets {}
  foreach path [endpoint_paths $cells] {
    set bank [bank_of [endpoint_cell $path]]
    if {$bank ne ""} {
      dict lappend targets $bank $path
    }
  }
  if {[dict size $targets] == 1} {
    set bank [lindex [dict keys $targets] 0]
    dict set verdict_station $bank [list $unit $cells [dict get $targets $bank]]
  }
}

# CANDIDATE AND VERDICT BUSES
set verdict_tree {}
foreach net [driven_nets [db_insts $verdict_launch]] {
  dict set verdict_tree $net 1
}

# The group, region count and long runs of one bank bus, as CSV fields.
proc plan_fields {bank bus station whole shared} {
  set insts [unit_insts $station]
  if {[dict exists $::bank_group $bank]} {
    set group [dict get $::bank_group $bank]
    set region [dict get $::group_region $group]
    lassign [region_count $insts $region] registers outside
  } else {
    lassign {"" "" "" ""} group region registers outside
  }
  lassign [bus_wire $whole $shared] long all
  set long [dict filter $long script {level length} { expr {$length > 0} }]
  note [format "bank %2d %-9s group %-7s %s registers, %s outside  long runs %s (%s on %s)  all wire %s" \
    $bank $bus [expr {$group eq "" ? "none" : $group}] $registers $outside [level_lengths $long] \
    [planned_share $long] $::bus_layers [level_lengths $all]]
  return [list $group $region $registers $outside [level_lengths $long]]
}

set empty_row [lrepeat 13 ""]

foreach bank $banks {
  # Candidate
  set launch [get_cells [format $candidate_pattern $bank]]
  set launch [lmap cell $launch { expr {[dict exists $registers [get_full_name $cell]] ? $cell : [continue]} }]
  if {![llength $launch]} {
    fail "bank $bank: no candidate registers match [format $candidate_pattern $bank]"
    lappend rows [list $bank candidate {*}$empty_row]
  } else {
    set ends [endpoint_paths $launch]
    set station ""
    set cells {}
    dict for {unit members} [reached_groups $ends] {
      if {[bank_of $unit.] eq $bank || [string match $tournament_prefix* $unit.]} {
        continue
      }
      if {[dict size $members] > [llength $cells]} {
        set station $unit
        set cells [dict values $members]
      }
    }
    if {$station eq ""} {
      fail "bank $bank: the candidate bus reaches no station"
      lappend rows [list $bank candidate {*}$empty_row]
    } else {
      set gates [clock_gates $cells]
      set capture [concat [lmap cell $cells { get_full_name $cell }] $gates]
      set into [lmap path $ends { expr {[endpoint_cell $path] in $capture ? $path : [continue]} }]
      set out [lmap path [endpoint_paths $cells] {
        expr {[string match $tournament_prefix* [endpoint_cell $path]] ? $path : [continue]}
      }]
      if {![llength $out]} {
        fail "bank $bank: station $station reaches no tournament register"
        set out_slack ""
      } else {
        set out_slack [ps [worst_slack $out]]
      }
      lassign [station_place $cells] x y
      lassign [longest_run $into] in_length in_layers
      lassign [longest_run $out] out_length out_layers
      set layers [merge_layers $in_layers $out_layers]
      set station_registers [lmap inst [unit_insts $station] { expr {[is_register $inst] ? $inst : [continue]} }]
      set whole [driven_nets [concat [db_insts $launch] $station_registers]]
      lappend rows [list $bank candidate $station [format %.1f $x] [format %.1f $y] [layer_names $layers] \
        [format %.1f $in_length] [format %.1f $out_length] [ps [worst_slack $into]] $out_slack \
        {*}[plan_fields $bank candidate $station $whole {}]]
      note [format "bank %2d candidate %-36s (%6.1f, %6.1f)  %d registers, %d gates  in %6.1f um %s ps  out %6.1f um %s ps  %s" \
        $bank $station $x $y [llength $cells] [llength $gates] $in_length [ps [worst_slack $into]] \
        $out_length $out_slack [layer_names $layers]]
    }
  }

  # Verdict
  if {![dict exists $verdict_station $bank]} {
    fail "bank $bank: no verdict station between the tournament and the bank"
    lappend rows [list $bank verdict {*}$empty_row]
    continue
  }
  lassign [dict get $verdict_station $bank] station cells out
  set gates [clock_gates $cells]
  set capture [concat [lmap cell $cells { get_full_name $cell }] $gates]
  set into [lmap path $verdict_ends { expr {[endpoint_cell $path] in $capture ? $path : [continue]} }]
  lassign [station_place $cells] x y
  lassign [longest_run $into] in_length in_layers
  lassign [longest_run $out] out_length out_layers
  set layers [merge_layers $in_layers $out_layers]
  set station_cells [unit_insts $station]
  set whole [driven_nets [lmap inst $station_cells { expr {[is_register $inst] ? $inst : [continue]} }]]
  set shared [tree_loads $verdict_tree $station_cells]
  lappend rows [list $bank verdict $station [format %.1f $x] [format %.1f $y] [layer_names $layers] \
    [format %.1f $in_length] [format %.1f $out_length] [ps [worst_slack $into]] [ps [worst_slack $out]] \
    {*}[plan_fields $bank verdict $station $whole $shared]]
  note [format "bank %2d verdict   %-36s (%6.1f, %6.1f)  %d registers, %d gates  in %6.1f um %s ps  out %6.1f um %s ps  %s" \
    $bank $station $x $y [llength $cells] [llength $gates] $in_length [ps [worst_slack $into]] \
    $out_length [ps [worst_slack $out]] [layer_names $layers]]
}

# WINDOW BROADCAST
set window_launch [get_cells $window_pattern]
if {![llength $window_launch]} {
  error "no window registers match $window_pattern"
}
set window_by_bank {}
foreach path [endpoint_paths $window_launch] {
  set bank [bank_of [endpoint_cell $path]]
  if {$bank ne ""} {
    dict lappend window_by_bank $bank $path
  }
}
foreach bank $banks {
  if {![dict exists $window_by_bank $bank]} {
    fail "bank $bank: the window broadcast reaches no register of the bank"
    lappend rows [list $bank window {*}$empty_row]
    continue
  }
  set ends [dict get $window_by_bank $bank]
  lassign [longest_run $ends] longest layers
  lappend rows [list $bank window "" "" "" [layer_names $layers] [format %.1f $longest] "" [ps [worst_slack $ends]] "" \
    "" "" "" "" ""]
  note [format "bank %2d window    %d endpoints  run %6.1f um  %s ps  %s" \
    $bank [llength $ends] $longest [ps [worst_slack $ends]] [layer_names $layers]]
}

note "pins joined to a wire point within 0.5 um of them: $pins_off_wire"

# OUTPUT
set channel [open $out_dir/bus_plan.csv w]
puts $channel [join {bank bus station x_um y_um layers in_um out_um in_slack_ps out_slack_ps
  group region registers outside long_um} ,]
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel
set channel [open $out_dir/bus_plan.rpt w]
puts $channel [join $report \n]
close $channel
puts "wrote $out_dir/bus_plan.csv ([llength $rows] rows)"
if {$failures} {
  puts "bus plan: $failures failures"
  exit 1
}
