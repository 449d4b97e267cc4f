# Layout 22: inverter pairs with 1.5 ns of slack merged at each stage (buffers where the second inverter stood)
set pair_merge {place 1.5 cts 1.5 route 1.5}
set setup_repair_options {place {} cts {} route {} eco {-skip_pin_swap}}
