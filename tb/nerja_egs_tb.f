tb/cells/AND2x2_ASAP7_75t_L.v
rtl/egs_sync.sv
rtl/egs_reset_sync.sv
rtl/egs_sram_256x64.sv
rtl/egs_sram_256x32.sv
rtl/egs_regfile_128x64.sv
rtl/egs_station.sv
rtl/egs_bank.sv
rtl/egs_req_front.sv
rtl/egs_calendar.sv
rtl/egs_group_state.sv
rtl/egs_tournament.sv
rtl/egs_grant_buf.sv
rtl/egs_enq.sv
rtl/egs_apb_bridge.sv
rtl/egs_csr.sv
rtl/nerja_egs.sv
macros/fakeram_256x64.v
macros/fakeram7_256x32.v
macros/fakeregfile_128x64.v
model/egs_model_pkg.sv
tb/nerja_egs_tb.sv
