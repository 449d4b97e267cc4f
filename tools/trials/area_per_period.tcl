# Layout 22: less area for speed
set hold_margin 0.05
set top_clock_gate_cell ""
set optimization_config {-area_per_period 0.3}
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
