source [file join [file dirname [info script]] setup.tcl]

# DESIGN
read_physical
read_libraries
read_verilog $netlist
link_design $design
read_constraints
run_hook floorplan_start

# The reset bypass cells keep the raw resets off every register while
# test_mode is held low, so repair must neither remove nor restructure them.
set_dont_touch [get_cells -quiet *u_bypass_gate]
file mkdir [stage_dir floorplan]

# OUTLINE
# The die is a true L polygon, so rows, straps and pins follow the notch
# without blockages over it.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
                $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# BANK COLUMNS
# Four banks stand in each quadrant of the L, as two columns of two that face
# one channel with their pins: MY puts the pins on the east edge, R0 on the
# west edge. The north arm's columns hang from the top edge and the corner
# quadrant's stand on the south edge, both against the west edge, so their
# channels open towards the band between them and the notch corner. The east
# arm's columns stand on the south edge against the east edge.
set upper_north [snap_down [expr {$core_top - $bank_height}] $macro_y_step]
set lower_north [snap_down [expr {$upper_north - $bank_height}] $macro_y_step]
set lower_south $core_bottom
set upper_south [snap_up [expr {$lower_south + $bank_height}] $macro_y_step]

set west_column $core_left
set inner_column [expr {$west_column + $bank_width + $bank_channel}]
set east_column [expr {$core_right - $bank_width}]
set east_mid_column [expr {$east_column - $bank_channel - $bank_width}]

set bank_plan [list \
  0 $west_column $upper_north MY    1 $west_column $lower_north MY \
  2 $inner_column $upper_north R0   3 $inner_column $lower_north R0 \
  4 $west_column $upper_south MY    5 $west_column $lower_south MY \
  6 $inner_column $upper_south R0   7 $inner_column $lower_south R0 \
  8 $east_mid_column $upper_south MY   9 $east_mid_column $lower_south MY \
  10 $east_column $upper_south R0  11 $east_column $lower_south R0]
foreach {bank x y orient} $bank_plan {
  place_macro_snapped [bank_instance $bank] $x $y $orient
}

# NOTCH CORNER MACROS
# The calendar copies hang from the notch's south edge and face each other
# over the front end channel, which runs down from the notch corner under the
# request pins. The first copy backs onto the corner quadrant's inner column,
# the second onto the east arm's middle column, and the group state sits under
# the first copy.
set calendars [insts_of $calendar_master]
set group_state [insts_of $group_state_master]
if {[llength $calendars] != 2 || [llength $group_state] != 1} {
  error "expected two $calendar_master and one $group_state_master"
}
set calendar_west [expr {$inner_column + $bank_width + $backing_gap}]
set calendar_east [expr {[snap_down $east_mid_column $site_width $core_left] - $backing_gap - $calendar_width}]
set calendar_y [snap_down [expr {$core_notch_y - $calendar_height}] $macro_y_step]
set group_state_y [snap_down [expr {$calendar_y - $group_state_height - $backing_gap}] $macro_y_step]
place_macro_snapped [lindex $calendars 0] $calendar_west $calendar_y MY
place_macro_snapped [lindex $calendars 1] $calendar_east $calendar_y R0
# The 1 GHz grade's netlist filled the corner quadrant past the floorplan
# check's share even with threshold swaps ahead of upsizing, so its group
# state moves under the second copy, across the same channel.
if {$flow_grade eq "1ghz"} {
  place_macro_snapped $group_state $calendar_east $group_state_y R0
} else {
  place_macro_snapped $group_state $calendar_west $group_state_y MY
}

# ROWS, HALOS AND GAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The group state's pins stand three M4 tracks apart, and each ends next to
# one of its M4 supply bars. The router dropped vias onto them, whose M4
# enclosure reaches the bars, so M5 is blocked along that pin edge and cells
# keep a wider band clear in front of it.
guard_pin_column [lindex $group_state 0] $corner_guard_reach
set box [[lindex $group_state 0] getBBox]
if {[string match *Y* [[lindex $group_state 0] getOrient]]} {
  set pin_edge [um [$box xMax]]
  create_blockage -region [list $pin_edge [um [$box yMin]] [expr {$pin_edge + $group_state_pin_keepout}] [um [$box yMax]]]
} else {
  set pin_edge [um [$box xMin]]
  create_blockage -region [list [expr {$pin_edge - $group_state_pin_keepout}] [um [$box yMin]] $pin_edge [um [$box yMax]]]
}
block_narrow_gaps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $edge_keepout

# PINS
# The mapper sits in the notch, so its pins run from the notch corner along
# the two inner edges; clk and rst_n come first on the west one. The request
# pins stand over the front end channel.
set grant_end [place_pin_row {clk rst_n} notch_west [expr {$notch_y + 1.0}] 1 1.0]
place_pin_row {map_grant_valid map_grant_ready map_grant_data} notch_west [expr {$grant_end + 1.0}] 1
place_pin_row {map_req_valid map_req_ready map_req_data} notch_south [expr {$notch_x + 2.0}] 1
place_pin_row {enq_valid enq_ready enq_data} west [expr {$die_height / 2.0 - 3.5}] 1

# APB and test pins take the south end of the front end channel, where the
# bridge sits; the scan pins pair up in the mouths of the two bank channels
# on the south edge, away from the macros.
set apb_start [expr {$calendar_west + $calendar_width + 0.5}]
set apb_end [place_pin_row {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
  apb_prdata apb_pready apb_pslverr scan_en test_mode} south $apb_start 1]
if {$apb_end > $east_mid_column - 0.5} {
  error "APB pins run past the front end channel to $apb_end"
}

set scan_ins [ports_named scan_in]
set scan_outs [ports_named scan_out]
set scan_spans [list [list [expr {$west_column + $bank_width}] $inner_column] \
  [list [expr {$east_mid_column + $bank_width}] $east_column]]
set per_span [expr {[llength $scan_ins] / [llength $scan_spans]}]
set index 0
foreach span $scan_spans {
  lassign $span x0 x1
  set step [expr {($x1 - $x0) / $per_span}]
  for {set slot 0} {$slot < $per_span} {incr slot} {
    set x [expr {$x0 + ($slot + 0.5) * $step - $pin_pitch / 2.0}]
    place_pin_row [list [lindex $scan_ins $index] [lindex $scan_outs $index]] south $x 1
    incr index
  }
}

# CORNER PINS
# A macro's lowest pin ends 24 nm from the VSS bar in its corner, closer than
# a V4's M4 enclosure allows. At the south edge the router reached the group
# state's corner pin from below through a V4, so M5 is blocked over those
# corners and the pins are taken on M4 from the channel. Ports are placed
# first, since no guard may cover one.
guard_corner_pins $corner_guard_height $corner_guard_reach

# SCAN FLOPS
swap_scan_flops scan_en

# STATIONS
# The stations are bound after the swap, which makes the scan flops anew.
bound_stations

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

run_hook floorplan_end
report_quadrants [file join [stage_dir floorplan] quadrants.txt]
save_stage floorplan
