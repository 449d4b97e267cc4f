# Layout 18: the north prior macro 15.94 um below the core edge, its edges 0.8 um above a multiple of the 6.9 um gcell
set prior_corridor_north 15.94
