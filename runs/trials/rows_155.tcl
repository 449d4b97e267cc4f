# Baseline at the foot of the band, with a wider neck and a thinned strip end

# At 1.56 the channel still overflowed by 30 to 60 tracks after every
# fix, all of them with free tracks. 1.552 gives the channel 4 um more.
set aspect_ratio 1.552
set prior_corridor 10.0
set strip_band_density 40
set prior_corridor_north ""
