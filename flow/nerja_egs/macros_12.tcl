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

# PIN ANCHORS
set enq_pin_y [expr {$die_height / 2.0 - 3.5}]
set apb_start [expr {$calendar_west + $calendar_width + 0.5}]
set apb_limit [expr {$east_mid_column - 0.5}]
set scan_spans [list [list [expr {$west_column + $bank_width}] $inner_column] \
  [list [expr {$east_mid_column + $bank_width}] $east_column]]
