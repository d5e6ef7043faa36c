set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# The engines are hardened macros, so the pair keeps them as boxes and maps only its own constants. Each
# strap gets a tie cell of its own, placed beside its pin, and ports are buffered in layout.
read_rtl -top $::env(DESIGN_TOP) -blackbox $::env(SYNTH_BOX) {*}$::env(RTL_FILES)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none
link_design

synthesize
report_cell_usage > $out/synth_cells.txt
write_netlist $out/synth.v
