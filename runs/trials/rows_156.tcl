# Baseline at the low end of the band

set aspect_ratio 1.56
