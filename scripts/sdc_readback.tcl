set corners $::env(READBACK_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(READBACK_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
foreach corner $corners {
  read_spef -corner $corner $::env(READBACK_SPEF_$corner)
}
read_sdc $::env(READBACK_SDC)

foreach corner $corners {
  puts [format "readback: %s setup %.6f hold %.6f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set helpers [llength [concat [info commands at_mean_arrival] [info commands mean_clock_arrival]]]
puts "readback: helpers [expr {$helpers + [namespace exists ::clock_arrival]}]"
