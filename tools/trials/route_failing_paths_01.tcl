# Layout 22: setup repair of paths under 0.1 ns alone on the global routes
set setup_repair_options {place {} cts {} route {-few_cells -setup_margin 0.1} eco {-skip_pin_swap}}
