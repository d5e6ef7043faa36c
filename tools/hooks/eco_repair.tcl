repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -design_args "-slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)" \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
