set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)

# Scan flops, latches, pads and the platform's barred cells stay out of the netlist, so that every flop
# has a scan twin for the later swap and no delay or fill cell carries logic.
set_dont_use $::env(SYNTH_DONT_USE)

# sources
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)

# registers keep their names and polarity for the scan swap and the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

link_design

# The gates that the RTL places stay, also those whose enable is tied high.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
write_hints $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
