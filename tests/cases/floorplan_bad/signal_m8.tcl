set core_margin 2.16
set planned_utilization 0.52
set utilization_margin 0.08
set macro_halo 2.0
set edge_keepout 14.0
set narrow_gap 18.0
set signal_layers M1-M8
set clock_layers M4-M7
set supply_layers {M9}
set scan_chains 16
set sync_patterns {*u_sync* *u_reset_sync* *_sync.*}
