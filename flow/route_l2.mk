# routed repair
# As on the 160 MHz grade, the repairs on the routed wires aim 0.2 ns over the period, since sign-off reads
# the slow corner's wires with 12% more capacitance than the nominal extraction that they time. On the
# first layout the ECO stage saw +0.035 ns where sign-off read -0.035 ns. Hold aims 0.15 ns over: the
# memory wrappers' scan paths were the thinnest at the fast corner, and sign-off read them up to 0.07 ns
# below the flow's own report, whose clock arrivals it places later at the capturing wrapper.
export ROUTED_SETUP_MARGIN = 0.2
export ROUTED_HOLD_MARGIN = 0.15
