# tiler_slice placement

export PLACE_DENSITY = 0.58
