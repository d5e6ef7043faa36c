set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)
read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)

# Every module keeps its border, so that the cells can be counted by instance. This netlist only feeds
# the count; the flat one goes to layout.
set_keep_hierarchy -all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort low
report_cell_usage > $out/synth_units_cells.txt
write_netlist $out/synth_units.v
