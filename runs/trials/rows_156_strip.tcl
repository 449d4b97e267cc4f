# Baseline at 1.56 with a wider neck and a thinned strip end

# Canceller cells that spilled through the neck crowded the strip at
# channel height, where it overflowed vertically.
set aspect_ratio 1.56
set prior_corridor 10.0
set strip_band_density 40
set prior_corridor_north ""
