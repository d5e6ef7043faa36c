define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(STAGE_LAYER_RC)

switch $::env(STAGE_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    # One nominal extraction, read at each corner with its capacitance factor.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(STAGE_REPORT)].spef
    write_spef $spef
    set nominal [read [set file [open $spef]]]
    close $file
    foreach {corner factor} $::env(CORNER_CAPACITANCE) {
      set scaled [file rootname $spef]_$corner.spef
      set file [open $scaled w]
      puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $factor PF"]
      close $file
      read_spef -corner $corner $scaled
    }
  }
  default {
    error "stage_report: no parasitics named $::env(STAGE_PARASITICS)"
  }
}

# cell area without fill
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
}

set report [open $::env(STAGE_REPORT) w]
foreach corner {slow fast} {
  puts $report [format "%s setup wns %.3f ns tns %.3f ns hold wns %.3f ns tns %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $report [format "cells %d, cell area %.0f um2 without fill" $cells $area]
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  > [file rootname $::env(STAGE_REPORT)]_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} \
  > [file rootname $::env(STAGE_REPORT)]_hold.rpt
