# Layout 18: the north prior macro 8 um below the core edge
set prior_corridor_north 8.0
