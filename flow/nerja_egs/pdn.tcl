# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Under the second calendar copy only one M5 pair crosses the 1 GHz grade's
# group state, whose pins were the worst point of both rails at the slow
# corner (2.01% and 2.21% of 0.63 V). A second pair half a pitch from it
# feeds the macro's M4 bars from both sides.
if {$flow_grade eq "1ghz"} {
  set box [[lindex [insts_of $group_state_master] 0] getBBox]
  set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set pair [expr {round(($centre - $core_left - 0.3 - 2.7) / 5.4)}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
    -offset [expr {0.3 + 2.7 + 5.4 * $pair}]
}
# ROW END PAIRS
# Clock leaf buffers gather at the macros' pin edges, at row ends that the
# nearest M5 pair can leave up to a pitch away along the 18 nm rails. With
# its cells at twice their power, the grade's worst drop (2.17% on VDD) was
# at a BUFx12f leaf 3.5 um past its last pair. The grade adds a pair just
# inside each row end beside a macro that no pair covers already.
if {$flow_grade eq "1ghz"} {
  set pair_width 0.312
  set end_inset 0.3
  set covered 1.0
  set ends {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set rx0 [um [$box xMin]]
    set rx1 [um [$box xMax]]
    set ry [um [$box yMin]]
    foreach macro [macro_boxes] {
      lassign $macro x0 y0 x1 y1
      if {$ry < $y0 - $macro_halo || $ry > $y1 + $macro_halo} {
        continue
      }
      if {abs($rx1 - ($x0 - $macro_halo)) < 0.1} {
        lappend ends [format %.3f [expr {$rx1 - $end_inset - $pair_width}]]
      }
      if {abs($rx0 - ($x1 + $macro_halo)) < 0.1} {
        lappend ends [format %.3f [expr {$rx0 + $end_inset}]]
      }
    }
  }
  foreach x [lsort -unique -real $ends] {
    set nearest [expr {$core_left + 0.3 + 5.4 * round(($x - $core_left - 0.3) / 5.4)}]
    puts [format "M5 row end pair at %.3f, nearest pair at %.3f" $x $nearest]
    if {abs($nearest - $x) < $covered} {
      continue
    }
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -number_of_straps 1 \
      -offset [expr {$x - $core_left}]
  }
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps stand over the macro columns and over the east arm's channels,
# whose buses leave along the band north of the banks. The north arm's
# channels and the notch corner keep their vertical tracks for the buses.
set m7_strap_width 0.544
set m7_strap_spacing 0.96
set m7_strap_pitch 40.0
set strap_centres {}
set columns {}
foreach box [macro_boxes] {
  lassign $box x0 y0 x1 y1
  set centre [expr {($x0 + $x1) / 2.0}]
  set near 0
  foreach other $strap_centres {
    if {abs($other - $centre) < 6.0} {
      set near 1
    }
  }
  if {!$near} {
    lappend strap_centres $centre
  }
  set columns [merge_span $columns $x0 $x1]
}
set previous {}
foreach column $columns {
  lassign $column x0 x1
  if {$previous ne {} && $previous > $core_notch_x + $edge_keepout} {
    lappend strap_centres [expr {($previous + $x0) / 2.0}]
  }
  set previous $x1
}
puts "M7 strap centres: [lsort -real $strap_centres]"
foreach centre [lsort -real $strap_centres] {
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -number_of_straps 1 \
    -offset [expr {$centre - $core_left - $m7_strap_width - $m7_strap_spacing / 2.0}]
}

set mesh_width 1.6
set mesh_pitch 20.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4.0}]

# The 1 GHz grade adds M8 straps halfway between the others, which doubles
# the M8 feeds into the M7 straps, for its SRAMs' higher power. M8 carries no
# signals, and the M9 straps and pins stay as they are.
if {$flow_grade eq "1ghz"} {
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 2.0}]
}

# Vias above M6 need a cut pitch, else the default arrays break the V6 and
# V8 spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The macros' supply pins are M4 bars across their width; the M5 straps of
# the core grid pass over them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
