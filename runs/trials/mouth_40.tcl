# Layout 18: the channel held to 40% in front of each gap mouth, flush prior macros
set prior_corridor_north ""
set mouth_channel_density 40
