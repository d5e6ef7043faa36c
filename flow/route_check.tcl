# The detailed router's own rule checker on a routed DEF, run in OpenROAD: it also reads spacing between
# shapes of one net, which the router that laid the wires out does not check. The report lists each
# violation with its nets and place.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set_thread_count $::env(CHECK_THREADS)
drt::check_drc -output_file $::env(CHECK_REPORT)
