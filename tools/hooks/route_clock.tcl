# port budgets after the routed tree
# The constraints count port budgets from a register whose clock arrives at the mean, chosen when they
# are read. Routing moves the arrivals from the tree builder's estimate, so the extraction goes to the
# timer and the constraints are read again before the routed repair, as sign-off reads them on the final
# layout.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
set_max_transition $::env(FLOW_MAX_TRANSITION) [current_design]

# routed repair
# Slew, load, setup and hold are repaired on the extracted routed wires, which the global router's
# estimate misses where a net detours round a memory.
repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -design_args "-slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)" \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
