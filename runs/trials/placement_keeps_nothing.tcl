# Layout 22: timing-driven placement keeps no buffers
set hold_margin 0.05
set top_clock_gate_cell ""
set place_options {-keep_resize_below_overflow 0}
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
