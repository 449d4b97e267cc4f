# Layout 22: setup repair of failing paths alone on the global routes
set setup_repair_options {place {} cts {} route {-few_cells} eco {-skip_pin_swap}}
