# BANK COLUMNS
# Sixteen banks: six in the north arm, six in the east arm and four in the
# corner quadrant, whose north-east part holds the central logic at the notch
# corner. MY puts a bank's pins on its east edge, R0 on its west edge.
#
# The north arm's two columns of three hang from the top edge with their pins
# east, so the west column's logic fills the channel between them and the
# inner column's the band along the notch's west edge, both opening towards
# the notch corner. The corner quadrant's two columns of two stand on the
# south edge and face one channel. The east arm is too low for three banks
# a column, so it holds three columns of two on the south edge: the east
# pair faces one channel, and the inner column backs onto the middle one and
# faces the central logic.
set north_top [snap_down [expr {$core_top - $bank_height}] $macro_y_step]
set north_mid [snap_down [expr {$north_top - $bank_height}] $macro_y_step]
set north_low [snap_down [expr {$north_mid - $bank_height}] $macro_y_step]
set lower_south $core_bottom
set upper_south [snap_up [expr {$lower_south + $bank_height}] $macro_y_step]

set west_column $core_left
set north_inner_column [expr {$west_column + $bank_width + $north_channel}]
set inner_column [expr {$west_column + $bank_width + $bank_channel}]
set east_column [expr {$core_right - $bank_width}]
set east_mid_column [expr {$east_column - $bank_channel - $bank_width}]
set east_inner_column [expr {[snap_down $east_mid_column $site_width $core_left] - $backing_gap - $bank_width}]

set bank_plan [list \
  0 $west_column $north_top MY          1 $west_column $north_mid MY \
  2 $west_column $north_low MY          3 $north_inner_column $north_top MY \
  4 $north_inner_column $north_mid MY   5 $north_inner_column $north_low MY \
  6 $west_column $upper_south MY        7 $west_column $lower_south MY \
  8 $inner_column $upper_south R0       9 $inner_column $lower_south R0 \
  10 $east_inner_column $upper_south R0 11 $east_inner_column $lower_south R0 \
  12 $east_mid_column $upper_south MY   13 $east_mid_column $lower_south MY \
  14 $east_column $upper_south R0       15 $east_column $lower_south R0]
foreach {bank x y orient} $bank_plan {
  place_macro_snapped [bank_instance $bank] $x $y $orient
}

# CENTRAL MACROS
# The calendar copies stand at the notch corner, inside the corner quadrant,
# and face each other over the front end channel, which runs down from the
# notch corner, under the north arm's lowest banks. The first copy backs onto
# the corner quadrant's inner column and the second ends at the notch's west
# edge. The group state sits under the first copy.
set calendars [insts_of $calendar_master]
set group_state [insts_of $group_state_master]
if {[llength $calendars] != 2 || [llength $group_state] != 1} {
  error "expected two $calendar_master and one $group_state_master"
}
set calendar_west [expr {$inner_column + $bank_width + $backing_gap}]
set calendar_east [expr {$core_notch_x - $calendar_width}]
set calendar_y [snap_down [expr {min($core_notch_y, $north_low) - $calendar_height}] $macro_y_step]
set group_state_y [snap_down [expr {$calendar_y - $group_state_height - $backing_gap}] $macro_y_step]
place_macro_snapped [lindex $calendars 0] $calendar_west $calendar_y MY
place_macro_snapped [lindex $calendars 1] $calendar_east $calendar_y R0
place_macro_snapped $group_state $calendar_west $group_state_y MY

# PIN ANCHORS
# The enqueue pins stand in the gap between the west edge's columns, as near
# the middle of the edge as the north arm's lowest bank allows. The APB pins
# stand under the front end channel and the scan pins in the mouths of the
# two channels on the south edge.
set enq_pin_y [expr {$north_low - $macro_halo - 8.0}]
set apb_start [expr {$calendar_west + $calendar_width + 0.5}]
set apb_limit [expr {$east_inner_column - 0.5}]
set scan_spans [list [list [expr {$west_column + $bank_width}] $inner_column] \
  [list [expr {$east_mid_column + $bank_width}] $east_column]]
