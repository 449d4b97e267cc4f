# Layout 22: placement without room for routes
set place_options {-skip_routability}
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
