# Baseline at the foot of the band, flush prior macros and a thinned strip end

set aspect_ratio 1.552
set prior_corridor 0.0
set strip_band_density 40
set prior_corridor_north ""
