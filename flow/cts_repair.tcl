proc mean_arrival {clock} {
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin arrival_max_rise }]
  if {![llength $arrivals]} {
    error "cts_repair: no clock pin on $clock"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port $::env(CLOCK_BALANCE_PORT)
set reference $::env(CLOCK_BALANCE_REFERENCE)
lassign $::env(CLOCK_BALANCE_CELLS) coarse_cell fine_cell

# aclk root delay
# Cells go between the port and the root of its tree until its mean arrival meets that of the reference
# clock. Delay cells take the bulk of the gap and buffers the last part.
estimate_parasitics -placement
set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + 5.0}]]
set gap [expr {[mean_arrival $reference] - [mean_arrival $port]}]
puts [format "clock balance: %s arrives %.3f ns before %s" $port $gap $reference]
set added 0
set coarse_step 0.0
while {$gap > $::env(CLOCK_BALANCE_TOLERANCE)} {
  set cell [expr {$added == 0 || $gap > $coarse_step ? $coarse_cell : $fine_cell}]
  set buffer [insert_buffer -buffer_cell $cell -net $port -location $location \
    -buffer_name ${port}_delay -net_name ${port}_delay]
  [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  estimate_parasitics -placement
  set before $gap
  set gap [expr {[mean_arrival $reference] - [mean_arrival $port]}]
  set step [expr {$before - $gap}]
  if {$cell eq $coarse_cell} {
    set coarse_step $step
  }
  incr added
  if {$added > 40 || $step <= 0.0} {
    error "cts_repair: $port does not converge on $reference ($gap ns left after $added cells)"
  }
}
puts [format "clock balance: %d cells on %s, %.3f ns left" $added $port $gap]

# constraints after the tree
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
