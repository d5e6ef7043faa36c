# One scene for each corner, each with its own libraries and extraction, so that the register named for
# the port budgets is the one nearest the mean clock arrival at every corner at once.
set corners $::env(RESOLVE_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(RESOLVE_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESOLVE_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(RESOLVE_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(RESOLVE_SDC)
set_propagated_clock [all_clocks]

foreach corner $corners {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "resolve: %s mean arrival %.4f ns at %s" $name [mean_clock_arrival $name $corner] $corner]
  }
}
write_sdc -digits 6 $::env(RESOLVE_OUT)
