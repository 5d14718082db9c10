set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
foreach library [glob [file join $flow_root flow lib *.tcl]] {
  source $library
}

# DESIGN AND INPUTS
set design nerja_egs
set platform_dir [env_or PLATFORM_DIR [file join [env_or FLOW_HOME /opt/orfs/flow] platforms asap7]]
set netlist [env_or NETLIST [file join $flow_root build nerja_egs synth nerja_egs.v]]
set sdc_file [env_or SDC_FILE [file join $flow_root constraints nerja_egs_func.sdc]]
set layout_dir [env_or LAYOUT_DIR [file join $flow_root build nerja_egs]]
set hook_dir [env_or HOOK_DIR ""]
set threads [env_or THREADS 8]
set_thread_count $threads

# GRADE
# FLOW_GRADE=1ghz builds the 1 GHz grade of the same block. Its settings
# follow those of the stage they belong to.
set flow_grade [env_or FLOW_GRADE 850]
if {$flow_grade ni {850 1ghz}} {
  error "FLOW_GRADE must be 850 or 1ghz, not $flow_grade"
}

# BANKS
# FLOW_BANKS=16 builds the sixteen-bank derivative in its own outline.
set flow_banks [env_or FLOW_BANKS 12]
if {$flow_banks ni {12 16}} {
  error "FLOW_BANKS must be 12 or 16, not $flow_banks"
}

# LIBRARIES
set flavours [netlist_flavours $netlist]
set corners {slow SS fast FF}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}
set bank_master fakeram_256x64
set calendar_master fakeram7_256x32
set group_state_master fakeregfile_128x64
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}
set tap_master TAPCELL_ASAP7_75t_[lindex $flavours 0]
set port_buffer BUFx2_ASAP7_75t_[lindex $flavours 0]
set macro_power {fakeram_256x64 1.8e-3 fakeram7_256x32 1.0e-3 fakeregfile_128x64 1.2e-3}
# The SRAM powers are the hand-off sheet's at 850 MHz, scaled by 1000/850
# and rounded up for the 1 GHz grade.
if {$flow_grade eq "1ghz"} {
  set macro_power {fakeram_256x64 2.12e-3 fakeram7_256x32 1.18e-3 fakeregfile_128x64 1.42e-3}
}
set supply_voltage 0.7
set m8_resistance 8.4e-3   ;# ohm per square, from the extraction rules
set m9_resistance 8.9e-3

# OUTLINE
# The notch is the upper right part of the bounding box, where the line
# framer and the mapper sit. The derivative's L is sized for the same share
# of its own synthesis.
set die_size [dict get {12 224.2 16 255.8} $flow_banks]
set die_width [env_or DIE_WIDTH $die_size]
set die_height [env_or DIE_HEIGHT $die_size]
set notch_width [env_or NOTCH_WIDTH [expr {$die_size / 2.0}]]
set notch_height [env_or NOTCH_HEIGHT [expr {$die_size / 2.0}]]
set core_margin 2.16       ;# a multiple of the row height and of the M4 pitch
set site_width 0.054
set row_height 0.27
set macro_y_step 2.16      ;# keeps the macros' M4 pins on the M4 tracks

set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [snap_down [expr {$die_width - $core_margin}] $site_width $core_left]
set core_top [snap_down [expr {$die_height - $core_margin}] $row_height $core_bottom]
set core_notch_x [snap_down [expr {$notch_x - $core_margin}] $site_width $core_left]
set core_notch_y [snap_down [expr {$notch_y - $core_margin}] $row_height $core_bottom]

# The outline is sized for this share of the L, standard cells and macros
# together; a quadrant may exceed it by the margin.
set planned_utilization 0.52
set utilization_margin 0.08

# MACROS
set bank_width 16.72
set bank_height 42.0
set calendar_width 8.36
set calendar_height 42.0
set group_state_height 33.6
set bank_channel 50.0      ;# logic of four banks, spilling out of the mouth
set north_channel 45.0     ;# logic of three banks, in the derivative's north arm
set macro_halo 2.0
set group_state_pin_keepout 4.0
set edge_keepout 14.0      ;# a macro is flush with the core edge or this far from it
set narrow_gap 18.0        ;# gaps between macros under this are blocked
set backing_gap 1.08       ;# four rows, blocked, between macros back to back
set corner_guard_height 0.3 ;# um above the core edge, over the lowest pin
set corner_guard_reach 0.3 ;# um out from the pin edge into the channel
set tap_distance 25.0      ;# within the kit's 30 um from cell to tap

# PINS
set pin_pitch 0.384        ;# eight M4 or M5 tracks
set pin_depth 0.6
set notch_pin_gap 0.096

# ROUTING
# M1 is left to the cells' pins: router wires on M1 over a cell's contact
# changed the M1 width there (V0.M1.AUX.3 in the deck).
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
source [file join [file dirname [info script]] [dict get {12 bus_plan.tcl 16 bus_plan_16b.tcl} $flow_banks]]

# CLOCKS
set macro_clock_pins {clk rclk wclk}
set clock_buffers [lmap size {4 8 12} {string cat BUFx${size}_ASAP7_75t_ [lindex $flavours 0]}]
set clock_root_buffer [lindex $clock_buffers end]
# The 1 GHz grade's tree came out four levels deep above the leaves, against
# two in release 1.2, and 29 ps later at SS. A BUFx24 at the root brings the
# mean insertion back within 10 ps of release 1.2's at SS, TT and FF, which
# the top level's tree is balanced against.
# The grade's placement after its RTL mends gave a tree two levels deeper
# still and 26 ps later than release 1.2's at SS. A BUFx12f trunk takes it to
# six or seven levels and 11 ps early at SS, and a buffer ahead of the root
# then holds the mean insertion within 10 ps of release 1.2's at SS, TT and FF.
set clock_tree_buffer ""
set clock_root_delay ""
if {$flow_grade eq "1ghz"} {
  set clock_root_buffer BUFx24_ASAP7_75t_[lindex $flavours 0]
  set clock_tree_buffer BUFx12f_ASAP7_75t_[lindex $flavours 0]
  set clock_root_delay BUFx12f_ASAP7_75t_[lindex $flavours 0]
}
set clock_max_skew 25      ;# ps
# Leaves of 64 sinks left 15 register clock pins at 73 ps of slew at the
# typical corner, over the 60 ps that sign-off allows; smaller, tighter
# clusters keep every leaf's slew well inside it.
set clock_leaf_sinks 24
set clock_leaf_diameter 40 ;# um

# PLACEMENT
# The functional constraints hold scan_en low. The flow frees it, so that hold
# repair covers the shift paths into the scan inputs too.
set flow_free_ports {scan_en}
set place_density 0.62
set scan_chains 16
set sync_patterns {*u_sync* *u_reset_sync* *_sync.*}
set hold_margin 10         ;# ps, on top of the SDC's hold uncertainty
# The hand-off views are written without the constraints' input drivers, and
# a driving cell, once set, holds its port for the whole session. The
# derivative's fast view asked for 1.0 ps of hold at an APB input, so its
# route stage repairs hold with ideal inputs before the drivers are read.
set hold_ideal_inputs [expr {$flow_banks == 16}]
set route_setup_margin 20 ;# ps, for the change from global routing to extraction
