# Baseline at the low end of the band, with a wider neck and split east pins

# The strip overflowed vertically at channel height, where the prior
# pins fed the mapper to the north and the output FIFO fed the output
# pins from the south.
set aspect_ratio 1.56
set prior_corridor 10.0
set split_east_pins 1
set strip_band_density ""
set prior_corridor_north ""
