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

# MACROS
# The banks, the calendar copies and the group state, and the anchors of the
# pin rows that follow them, for the block's bank count.
source [file join [file dirname [info script]] macros_$flow_banks.tcl]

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
place_pin_row {enq_valid enq_ready enq_data} west $enq_pin_y 1

# APB and test pins take the south end of the front end channel, where the
# bridge sits; the scan pins pair up in the mouths of the two bank channels
# on the south edge, away from the macros.
set apb_end [place_pin_row {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
  apb_prdata apb_pready apb_pslverr scan_en test_mode} south $apb_start 1]
if {$apb_end > $apb_limit} {
  error "APB pins run past the front end channel to $apb_end"
}

set scan_ins [ports_named scan_in]
set scan_outs [ports_named scan_out]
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
