# The band is planned at about 53% density, and the west strip and the memory channels run emptier.
export PLACE_DENSITY = 0.55

# Timing-driven placement resizes and buffers the late paths between its rounds. The stock advice to turn
# it off on IHP concerns the stock scan commands, which this flow does not use. On the first placement of
# the full RTL it moved the slow-corner setup slack from -3.45 ns (off) to +0.07 ns (on).
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
