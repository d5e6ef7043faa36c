set mode $::env(CHAIN_MODE)
set corner $::env(CHAIN_CORNER)
set report [open $::env(CHAIN_REPORT) w]
proc note {text} {
  puts $text
  puts $::report "$::mode $::corner: $text"
}

foreach lef $::env(CHAIN_LEFS) {
  read_lef $lef
  note "read $lef"
}
foreach lib $::env(CHAIN_LIBS) {
  read_liberty $lib
  note "read $lib"
}
read_verilog $::env(CHAIN_NETLIST)
note "read $::env(CHAIN_NETLIST)"
link_design arborg_pair
read_spef $::env(CHAIN_SPEF)
note "read $::env(CHAIN_SPEF)"
set ::clock_tree_built 1
read_sdc $::env(CHAIN_SDC)
note "read $::env(CHAIN_SDC)"
set_propagated_clock [all_clocks]

# chain nets
# Each chain input of one engine must be driven straight from the matching output of its neighbour,
# with no other pin and no port on the net.
set chains {
  load {u_engine0 load_out_ u_engine1 load_in_}
  result {u_engine1 result_out_ u_engine0 result_in_}
}
set failed 0
set links 0
set cells 0
foreach {chain ends} $chains {
  lassign $ends from out_prefix to in_prefix
  set sinks [get_pins [lmap bus {data[*] tag[*] valid} { string cat $to/$in_prefix $bus }]]
  dict set ends_of $chain $sinks
  foreach sink $sinks {
    set name [get_full_name $sink]
    set driver $from/$out_prefix[string range $name [string length $to/$in_prefix] end]
    set net [get_nets -of_objects $sink]
    set others [lsearch -all -inline -not -exact [lmap pin [get_pins -of_objects $net] { get_full_name $pin }] $name]
    if {$others ne [list $driver] || [llength [get_ports -quiet -of_objects $net]]} {
      note "$name is joined to [join $others { }], not to $driver alone"
      incr cells [llength [lsearch -all -inline -not -glob $others {u_engine[01]/*}]]
      set failed 1
    }
    incr links
  }
}
note "$links chain nets, $cells cells on them"
if {$links != $::env(CHAIN_LINKS)} {
  note "$::env(CHAIN_LINKS) chain nets expected"
  set failed 1
}

# Every chain input is an end of a path from its neighbour's clock, on each side.
foreach {chain ends} $chains {
  lassign $ends from out_prefix to in_prefix
  set sinks [dict get $ends_of $chain]
  foreach side {max min} {
    set paths [find_timing_paths -to $sinks -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    set timed [lsort -unique [lmap path $paths { get_full_name [get_property $path endpoint] }]]
    set foreign [lsearch -all -inline -not -glob [lmap path $paths { get_full_name [get_property $path startpoint] }] $from/*]
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    if {[llength $timed] != [llength $sinks] || [llength $foreign]} {
      note "$chain chain $check: [llength $timed] of [llength $sinks] ends timed, [llength $foreign] paths start outside $from"
      set failed 1
    }
    if {![llength $paths]} {
      continue
    }
    lassign [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0] slack path
    note [format "%s chain %s to %s, %d of %d ends, %s slack %.3f ns at %s" $chain $from $to [llength $timed] \
      [llength $sinks] $check $slack [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      set failed 1
    }
    report_checks -to $sinks -path_delay $side -format full_clock_expanded >> [file rootname $::env(CHAIN_REPORT)].rpt
  }
}

note [expr {$failed ? "FAIL" : "PASS"}]
close $report
exit $failed
