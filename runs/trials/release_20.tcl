# Layout 22: release 2.0's settings
set hold_margin 0.05
set top_clock_gate_cell ""
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
