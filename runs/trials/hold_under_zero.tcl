# Layout 22: hold repaired before routing only where it misses
set hold_margin 0.05
set top_clock_gate_cell ""
set hold_margin -0.001
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
