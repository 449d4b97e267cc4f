# Baseline at the low end of the band

set aspect_ratio 1.56
set prior_corridor 20.0
set strip_band_density ""
set prior_corridor_north ""
