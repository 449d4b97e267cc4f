# Layout 18: AXI, irq, reset and scan pins over the gap before the prior column
set prior_corridor_north ""
set north_pins_over datapath_gap
