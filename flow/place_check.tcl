set out $::env(PLACE_OUT)
foreach lef $::env(PLACE_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACE_ODB)

# constraints as written
# The constraints are read with every query checked, so that one that matches nothing stops the run.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query _unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-of_objects" ni $options} {
      foreach pattern $patterns {
        if {![llength [_unchecked_QUERY {*}$options -quiet $pattern]]} {
          error "constraints: QUERY $pattern matches nothing"
        }
      }
    }
    return [_unchecked_QUERY {*}$args]
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename _unchecked_$query $query
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# unconstrained paths
sta::with_output_to_variable gaps {
  check_setup -verbose -no_output_delay -multiple_clock -unconstrained_endpoints -loops -generated_clocks
}

# A register whose clock pin is tied, as a spare flop's is, has no clock and needs none.
sta::with_output_to_variable unclocked { check_setup -verbose -no_clock }
set tied 0
foreach line [split $unclocked "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  if {[sta::pin_sim_logic_value [get_pins $name]] in {0 1}} {
    incr tied
  } else {
    append gaps "unclocked register pin $name\n"
  }
}
if {$tied} {
  puts "constraints: $tied register clock pins tied to a constant"
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "constraints: check_setup found gaps"
}

# Inputs that are asynchronous by the specification carry a delay bound in place of an input delay, and
# an input that drives nothing needs none.
sta::with_output_to_variable missing { check_setup -verbose -no_input_delay }
set block [ord::get_db_block]
set untimed {}
foreach line [split $missing "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> port]} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  if {$port in $::env(ASYNC_INPUTS) || ![llength [$net getITerms]]} {
    continue
  }
  lappend untimed $port
}
if {[llength $untimed]} {
  error "constraints: inputs without a delay: $untimed"
}

# placement
if {[catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]} {
  error "placement: $message"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "placement: [$inst getName] is not placed"
  }
}

# supplies
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "supply: [llength $open] supply pins on no net, such as [lrange $open 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/power_grid_$net.rpt
}

# density by region
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_bottom [$core yMin]
set band_top [$core yMax]
set strip_right [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set strip_right [expr {min($strip_right, [$box xMin])}]
  if {[$inst getOrient] eq "MX"} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set band_cells 0.0
set strip_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$y >= $band_bottom && $y < $band_top} {
    set band_cells [expr {$band_cells + $area}]
  } elseif {$x < $strip_right} {
    set strip_cells [expr {$strip_cells + $area}]
  }
}
set band_area [expr {double([$core dx]) * ($band_top - $band_bottom)}]
set strip_area [expr {double($strip_right - [$core xMin]) * ([$core dy] - ($band_top - $band_bottom))}]

# timing at the slow corner
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set read_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"] {
  lappend read_pins {*}[get_pins -of_objects $cell -filter "direction == output"]
}
set read_path [lindex [find_timing_paths -from $read_pins -path_delay max -group_path_count 1 -sort_by_slack] 0]
set read_slack [get_property $read_path slack]

set report [open $out/place_report.txt w]
puts $report [format "setup wns %.3f ns" $wns]
puts $report [format "setup tns %.3f ns" $tns]
puts $report [format "hold wns %.3f ns" $hold]
puts $report [format "sram read path slack %.3f ns (%s)" $read_slack \
  [get_full_name [get_property $read_path endpoint]]]
puts $report [format "band %.1f to %.1f um, density %.1f%%" [expr {double($band_bottom) / $dbu}] \
  [expr {double($band_top) / $dbu}] [expr {100.0 * $band_cells / $band_area}]]
puts $report [format "west strip density %.1f%%" [expr {100.0 * $strip_cells / $strip_area}]]
close $report
puts [exec cat $out/place_report.txt]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/place_paths.rpt
report_checks -from $read_pins -path_delay max -fields {slew cap fanout} > $out/place_sram_read.rpt

# views
write_def $out/placed.def
write_verilog $out/placed.v
