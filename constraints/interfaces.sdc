# PORT ELECTRICAL
# The hand-off timing model is written without drivers, because the top level
# times the block with its own (the views stage sets ideal_port_drivers).
if {![info exists ::ideal_port_drivers]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The budgets are the grade's (grade_*.sdc, sourced by the mode's file).
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# MAP INTERFACE
set map_inputs [get_ports {map_req_valid map_req_data* map_grant_ready}]
set map_outputs [get_ports {map_req_ready map_grant_valid map_grant_data*}]
set_input_delay {*}$outside -max $grade_map_budget $map_inputs
set_input_delay {*}$outside -min 0 $map_inputs
set_output_delay {*}$outside -max $grade_map_budget $map_outputs
set_output_delay {*}$outside -min 0 $map_outputs

# ENQUEUE INTERFACE
set enq_inputs [get_ports {enq_valid enq_data*}]
set enq_outputs [get_ports enq_ready]
set_input_delay {*}$outside -max $grade_enq_budget $enq_inputs
set_input_delay {*}$outside -min 0 $enq_inputs
set_output_delay {*}$outside -max $grade_enq_budget $enq_outputs
set_output_delay {*}$outside -min 0 $enq_outputs

# APB INTERFACE
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $grade_apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $grade_apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN INTERFACE
# The tester takes a fifth of the clk period on each side of the scan ports.
# Chains 0 to 14 hold clk registers and chain 15 the pclk registers, so each
# scan port is timed against the clock of its chain.
set scan_budget [expr {0.2 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# The scan enable is held by case analysis in each mode, but the layout flow
# frees it so that hold repair covers the shift paths; it then needs a budget.
set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
