# Layout 22: slack given for area and power
set hold_margin 0.05
set top_clock_gate_cell ""
set optimization_config {-spend_slack 1}
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
