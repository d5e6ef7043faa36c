# routed repair
# Sign-off reads the slow corner's wires with 12% more capacitance than the nominal extraction that the
# repairs on the routed wires time, and the memory wrappers' scan paths read up to 0.07 ns thinner at
# the fast corner there than in the flow's report. The repairs aim 0.2 ns over the period and 0.15 ns
# over hold, as on the two-lane derivative.
export ROUTED_SETUP_MARGIN = 0.2
export ROUTED_HOLD_MARGIN = 0.15
