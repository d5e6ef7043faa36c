foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
if {![file exists $::env(CLOCK_DEF)]} {
  error "clock_report: no layout $::env(CLOCK_DEF)"
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Routed wires are extracted, placed ones estimated.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file rootname $::env(CLOCK_REPORT)].spef
  write_spef $spef
  set file [open $spef]
  set nominal [read $file]
  close $file
  set file [open $spef w]
  puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $::env(CLOCK_CAPACITANCE) PF"]
  close $file
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# arrivals at every sink
# Late arrivals at the slow corner, with the constraints' 5% late derate and the corner's wire
# capacitance, at the clock pins of every register, latch and memory.
set failures {}
set clocked_memories {}
set all_arrivals {}
set means {}
set lines {}
foreach clock $::env(CLOCK_NAMES) {
  set arrivals {}
  set memories 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend failures "$clock: no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals $arrival
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::env(SRAM_NAME)} {
      incr memories
      lappend clocked_memories [get_full_name $cell]
    }
  }
  if {![llength $arrivals]} {
    lappend failures "$clock: no sinks"
    continue
  }
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock $mean
  lappend all_arrivals {*}$arrivals
  lappend lines [format "%-5s %5d sinks (%d memories)  earliest %.3f  mean %.3f  latest %.3f  skew %.3f ns" \
    $clock [llength $arrivals] $memories $first $mean $last [expr {$last - $first}]]
  if {$last < $::env(CLOCK_LEAST_TREE)} {
    lappend failures [format "%s: latest arrival %.3f ns, so no tree is built" $clock $last]
  }
}

# every memory is a sink
set memories [lmap cell [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"] { get_full_name $cell }]
set unclocked [lmap memory $memories { expr {$memory in $clocked_memories ? [continue] : $memory} }]
if {![llength $memories] || [llength $unclocked]} {
  lappend failures "memories: [llength $unclocked] of [llength $memories] have no clock pin among the sinks"
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "clock arrivals, slow corner, late derate, [expr {$routed ? "extracted wires at $::env(CLOCK_CAPACITANCE) times their capacitance" : "estimated wires"}]"
puts $report "layout $::env(CLOCK_DEF)"
foreach line $lines {
  puts $report $line
}
if {[llength $all_arrivals]} {
  set insertion [tcl::mathfunc::max {*}$all_arrivals]
  set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_arrivals]}]
  lassign $::env(CLOCK_INSERTION) insertion_target insertion_cap
  lassign $::env(CLOCK_SKEW) skew_target skew_cap
  puts $report [format "insertion delay %.3f ns: target %.1f %s, cap %.1f %s" $insertion \
    $insertion_target [expr {$insertion <= $insertion_target ? "met" : "missed"}] \
    $insertion_cap [expr {$insertion <= $insertion_cap ? "met" : "broken"}]]
  puts $report [format "skew over all sinks %.3f ns: target %.1f %s, cap %.1f %s" $skew \
    $skew_target [expr {$skew <= $skew_target ? "met" : "missed"}] \
    $skew_cap [expr {$skew <= $skew_cap ? "met" : "broken"}]]
  if {$insertion > $insertion_cap} {
    lappend failures [format "insertion delay %.3f ns over the cap" $insertion]
  }
  if {$skew > $skew_cap} {
    lappend failures [format "skew %.3f ns over the cap" $skew]
  }
  if {[dict size $means] == [llength $::env(CLOCK_NAMES)]} {
    set names $::env(CLOCK_NAMES)
    set gap [expr {[dict get $means [lindex $names 1]] - [dict get $means [lindex $names 0]]}]
    puts $report [format "mean arrival of %s minus %s %.3f ns: limit %.2f %s" [lindex $names 1] \
      [lindex $names 0] $gap $::env(CLOCK_MEAN_GAP) [expr {abs($gap) <= $::env(CLOCK_MEAN_GAP) ? "met" : "broken"}]]
    if {abs($gap) > $::env(CLOCK_MEAN_GAP)} {
      lappend failures [format "mean arrivals %.3f ns apart" $gap]
    }
  }
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "clock report failed" : "clock report passed"}]
close $report
puts [exec cat $::env(CLOCK_REPORT)]
if {[llength $failures]} {
  error "clock_report: [llength $failures] failures"
}
