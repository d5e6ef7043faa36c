set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set report [open $::env(TIMING_REPORT) w]
proc note {text} {
  puts $text
  puts $::report $text
}

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
  note "$mode $corner: read $lib"
}
foreach netlist [list $::env(TIMING_ENGINE_NETLIST) $::env(TIMING_PAIR_NETLIST)] {
  read_verilog $netlist
  note "$mode $corner: read $netlist"
}
link_design -hier arborg_pair

# Each engine takes its own extraction, and the pair's nets take the pair's. The port budgets count
# from the mean clock arrival over the registers of both engines, as after any clock tree.
read_spef $::env(TIMING_PAIR_SPEF)
note "$mode $corner: read $::env(TIMING_PAIR_SPEF)"
foreach instance {u_engine0 u_engine1} {
  read_spef -path $instance $::env(TIMING_ENGINE_SPEF)
  note "$mode $corner: read $::env(TIMING_ENGINE_SPEF) for $instance"
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
note "$mode $corner: read $::env(TIMING_SDC)"
set_propagated_clock [all_clocks]

# whole design
set setup [worst_slack -max]
set hold [worst_slack -min]
note [format "%s %s: setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns" $mode $corner \
  $setup [total_negative_slack -max] $hold [total_negative_slack -min]]

# chain paths between the engines
set chains [dict create \
  load {u_engine0 u_engine1 {load_in_data[*] load_in_tag[*] load_in_valid}} \
  result {u_engine1 u_engine0 {result_in_data[*] result_in_tag[*] result_in_valid}}]
set failed 0
dict for {chain ends} $chains {
  lassign $ends from to pins
  set through [get_pins [lmap pin $pins { string cat $to/$pin }]]
  foreach side {max min} {
    set paths [find_timing_paths -through $through -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $paths]} {
      note "$mode $corner: no $chain chain path from $from to $to"
      set failed 1
      continue
    }
    set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0]
    lassign $worst slack path
    note [format "%s %s: %s chain %s to %s, %d ends, %s slack %.3f ns at %s" $mode $corner $chain $from $to \
      [llength $paths] [expr {$side eq "max" ? "setup" : "hold"}] $slack [get_full_name [get_property $path endpoint]]]
    report_checks -through $through -path_delay $side -format full_clock_expanded \
      >> [file rootname $::env(TIMING_REPORT)]_chains.rpt
  }
}

report_checks -path_delay max -group_path_count 5 > [file rootname $::env(TIMING_REPORT)]_setup.rpt
report_checks -path_delay min -group_path_count 5 > [file rootname $::env(TIMING_REPORT)]_hold.rpt

if {$failed || $setup < 0 || $hold < 0} {
  note "$mode $corner: FAIL"
  close $report
  exit 1
}
note "$mode $corner: PASS"
close $report
