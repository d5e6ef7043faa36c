# routed clock trees, evened out against the skew target and routed and extracted again
repair_clock_tree -max_skew $::env(CLOCK_SKEW_TARGET) -judge_by skew -rounds 3 \
  -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
