set platform_dir $env(PLATFORM_DIR)
set out_dir $env(SYNTH_DIR)
set top $env(DESIGN_TOP)
set macros $env(DESIGN_MACROS)

# LIBRARIES
foreach lib $env(LIBERTY_FILES) {
    read_liberty $lib
}
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# CELL CHOICE
# Thin cells crowd the router. Only flops with a scan twin (SDFH, SDFL) are allowed,
# because scan is swapped in after the floorplan. Scan flops come in only by that
# swap; clock gates only as the one gate cell named for clock gating below.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*
    SDF*
}
set_dont_use [get_lib_cells -quiet {ICGx1_* ICGx2p67DC_* ICGx3_* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2_ASAP7_75t_SL}]

# LAYOUT ESTIMATE
# SLVT costs leakage, and its share of cells is bounded in the specification.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# SETTINGS
set_thread_count $env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set options {}
foreach dir $env(DESIGN_INC) {
    lappend options -include $dir
}
foreach define $env(DESIGN_DEFINES) {
    lappend options -define $define
}
read_rtl -top $top {*}$options {*}$env(DESIGN_FILES)
link_design

# The reset bypass cells that the RTL places stay as they are, so that case
# analysis on test_mode cuts the raw resets off structurally.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ AND2x2_ASAP7_75t_L"]

# CLOCK GATING
# Register enables of eight bits or more become ICG cells. Their test enable is
# tied low here and taken to scan_en when the layout swaps in the scan flops.
set_clock_gating -cells ICGx2_ASAP7_75t_L -min_bits 8

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 4 -digits 1 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_self_check > $out_dir/self_check.rpt

# VT SHARE
# Standard cells by flavour. Logic cells leave out buffers and ties, as sign-off
# counts them.
array set count {lvt 0 slvt 0 macro 0 buffer 0 inverter 0 tie 0 register 0 gate 0}
array set area {lvt 0.0 slvt 0.0 macro 0.0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {[lsearch -exact $macros $name] >= 0} {
        incr count(macro)
        set area(macro) [expr {$area(macro) + $cell_area}]
        continue
    }
    set flavour [expr {[string match *_ASAP7_75t_SL $name] ? "slvt" : "lvt"}]
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + $cell_area}]
    if {[get_property $cell is_buffer]} {
        incr count(buffer)
    } elseif {[get_property $cell is_inverter]} {
        incr count(inverter)
    } elseif {[string match TIE* $name]} {
        incr count(tie)
    } elseif {[string match DFF* $name]} {
        incr count(register)
    } elseif {[string match ICG* $name]} {
        incr count(gate)
    }
}
set cells [expr {$count(lvt) + $count(slvt)}]
set rows [list \
    "standard cells" $cells \
    "logic cells" [expr {$cells - $count(buffer) - $count(tie)}] \
    "flip-flops" $count(register) \
    "clock gates" $count(gate) \
    "inverters" $count(inverter) \
    "buffers" $count(buffer) \
    "ties" $count(tie) \
    "LVT cells" $count(lvt) \
    "SLVT cells" $count(slvt) \
    "SLVT share of cells (%)" [format %.1f [expr {$cells ? 100.0 * $count(slvt) / $cells : 0}]] \
    "LVT area (um2)" [format %.1f $area(lvt)] \
    "SLVT area (um2)" [format %.1f $area(slvt)] \
    "macros" $count(macro) \
    "macro area (um2)" [format %.1f $area(macro)]]
set report [open $out_dir/vt_share.rpt w]
foreach {label value} $rows {
    puts $report [format "%-26s %10s" $label $value]
}
close $report
