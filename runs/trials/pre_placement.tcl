# Layout 22: every net buffered anew at placement
set hold_margin 0.05
set top_clock_gate_cell ""
set place_design_repair_options -pre_placement
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
