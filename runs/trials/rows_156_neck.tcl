# Baseline at the low end of the band, with a wider neck

# The channel between the prior macros overflowed horizontally. Their
# die-edge faces carry only six read control pins, which the die margin
# reaches with a 10 um corridor.
set aspect_ratio 1.56
set prior_corridor 10.0
set strip_band_density ""
set prior_corridor_north ""
