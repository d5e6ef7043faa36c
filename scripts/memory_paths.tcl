# memory read and write paths against the rest of the design, at one corner
foreach lef $::env(MEMORY_LEFS) {
  read_lef $lef
}
foreach lib $::env(MEMORY_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MEMORY_NETLIST)
link_design arborg_qpe
read_spef $::env(MEMORY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MEMORY_SDC)
set_propagated_clock [all_clocks]

set corner $::env(MEMORY_CORNER)
set report [open $::env(MEMORY_REPORT) w]
set memories [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"]
if {[llength $memories] != 7} {
  error "memory paths: [llength $memories] memories, not 7"
}

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "memory paths: no $kind path for $args"
  }
  set path [lindex [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
  return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# read data from the memory outputs, write data and controls into the memory inputs
set outputs [get_pins -of_objects $memories -filter "direction == output"]
set inputs {}
foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
  if {![string match *CLK [get_property $pin lib_pin_name]] && [get_property $pin is_clock] == 0} {
    lappend inputs $pin
  }
}
set figures [list \
  "read setup" [worst max -through $outputs] \
  "read hold" [worst min -through $outputs] \
  "write setup" [worst max -to $inputs] \
  "write hold" [worst min -to $inputs] \
  "design setup" [worst max] \
  "design hold" [worst min]]
foreach {name figure} $figures {
  lassign $figure slack from to
  puts $report [format "%s %-12s %7.3f ns  %s to %s" $corner $name $slack $from $to]
}
close $report
