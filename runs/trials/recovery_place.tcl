# Layout 22: repair cells with 1.5 ns of slack taken back at placement
set hold_margin 0.05
set top_clock_gate_cell ""
set recovery {place 1.5}
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
