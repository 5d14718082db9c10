# One buffer ahead of a register input of the register file, a change small
# enough to show which wires an ECO round moves.
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins {u_csr.core_rdata[3]$_DFFE_PP_/D}] \
  -buffer_name eco_buffer -net_name eco_buffer_net
