# Baseline at 1.56 with flush prior macros and a thinned strip end

# The channel still overflowed where it narrows at the prior macros. The
# die margin reaches the six read control pins on their die-edge faces,
# so the prior macros stand flush with the core edge like the others.
set aspect_ratio 1.56
set prior_corridor 0.0
set strip_band_density 40
set prior_corridor_north ""
