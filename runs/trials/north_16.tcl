# Layout 18: the north prior macro 16 um below the core edge
set prior_corridor_north 16.0
