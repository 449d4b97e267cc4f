# Layout 18: flush prior macros, AXI, irq, reset and scan pins over the west end of the north prior macro
set prior_corridor_north ""
set north_pins_over prior_west
set north_pin_span 150.0
