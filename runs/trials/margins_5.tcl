# Layout 22: slew and load margins of 5%
set hold_margin 0.05
set top_clock_gate_cell ""
set slew_margin 5
set cap_margin 5
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
