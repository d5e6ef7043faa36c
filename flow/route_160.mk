# routed repair
# The repair on the routed wires times them at the nominal extraction, while sign-off and the flow's reports
# read the slow corner's wires with 12% more capacitance. On the grade's wire-heavy paths that cost up to
# 0.17 ns: the ECO stage's repair saw +0.112 ns where its report then read -0.062 ns (runs/27-grade-160.rst).
# The repairs on the routed wires aim 0.2 ns over the period here.
export ROUTED_SETUP_MARGIN = 0.2
