# Baseline at 1.56 with prior macros 5 um off the core edge and a thinned strip end

# Flush prior macros moved the overflow into the die margin above them,
# where their read control pins and feeds are reached. A corridor of one
# halo, without rows, adds 5 um of margin and keeps the neck at 188 um.
set aspect_ratio 1.56
set prior_corridor 5.0
set strip_band_density 40
set prior_corridor_north ""
