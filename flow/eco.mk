# ECO stage on the routed database
# Clock trims first: a delay cell before each memory clock pin that leads the clk mean by over 0.1 ns and
# before registers that lead it by over 0.15 ns, one size up for the drivers of registers that lag it by
# over 0.15 ns and for clock buffers whose edge is slower than 0.18 ns at the slow corner, and the aclk
# root chain extended or resized until the two means lie within 0.05 ns. Then a buffer before the clock
# pins of registers that take memory read data and end under 0.1 ns of setup slack, where their clocks stay
# by 2.38 ns (0.02 ns inside the specification's 2.4 ns insertion target) with the buffer's 0.17 ns, as
# measured on the 160 MHz grade. Then slew, load, setup and hold, with the route stage's margins, and after
# each repair a diode beside every end of a net across the macro's or a memory's edge that has no diode of
# its own on its net within 20 um, or 80 um of a memory input (in release 1.5 the legalizer had put a
# gate's diode up to 19.4 um from it and a memory input's up to 79 um, along the memory's crowded edge).
# The diodes' gap from a memory is the macro halo (flow/floorplan.mk).
ECO_ENV = ECO_DELAY_CELLS="sg13g2_dlygate4sd1_1 sg13g2_buf_2" ECO_TRIM_DRIVER=sg13g2_buf_4 \
  ECO_COARSE_STEP=0.3 ECO_FINE_SHARE=0.35 ECO_MEMORY_LEAD=0.1 ECO_EARLY_LEAD=0.15 ECO_LATE_LAG=0.15 \
  ECO_ACLK_TOLERANCE=0.05 ECO_CLOCK_ROUNDS=3 ECO_CLOCK_SLEW=0.18 \
  ECO_CLOCK_SIZES="sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
  CLOCK_BALANCE_PORT=aclk FLOW_MAX_TRANSITION=1.0 \
  ROUTED_SETUP_MARGIN=0.1 ROUTED_HOLD_MARGIN=0.05 ROUTED_SLEW_MARGIN=20 ROUTED_CAP_MARGIN=20 \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 CLOCK_MIN_LAYER=Metal4 CLOCK_MAX_LAYER=TopMetal1 \
  TOP_LAYER_ADJUSTMENT=0.3 TOP_LAYER_MEMORY_ADJUSTMENT=0.5 CORNER_CAPACITANCE="slow 1.12 fast 0.88" \
  ECO_ROUTE_SCRIPTS="flow/fastroute.tcl flow/route_layers.tcl" ROUTED_REPAIR_ROUNDS=3 \
  ECO_READ_SETUP_MARGIN=0.1 ECO_READ_DELAY_CELL=sg13g2_buf_4 ECO_READ_DELAY=0.17 ECO_READ_LATEST=2.38 \
  ECO_READ_LAUNCH_SLACK=0.5 ECO_READ_HOLD_SLACK=0.5 \
  ANTENNA_DIODE_PROCS=flow/antenna_diode_procs.tcl ANTENNA_DIODE_MEND=flow/antenna_diode_mend.tcl \
  ANTENNA_DIODE_CELL=sg13g2_antennanp ANTENNA_TIE_CELLS='sg13g2_tie*' ANTENNA_DIODE_GAP=5 ANTENNA_DIODE_REACH=20 \
  ANTENNA_INPUT_REACH=80
