foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_def $::env(ECO_FINISH_INPUT)
source $::env(ECO_OUT_DIR)/tech_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO_REPORT) a]

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc worst {min_max corner} {
  set paths [find_timing_paths -corner $corner -path_delay $min_max -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

proc corner_slack {pin corner min_max} {
  set paths [find_timing_paths -to $pin -corner $corner -path_delay $min_max -sort_by_slack]
  if {$paths eq ""} {
    error "eco: no $min_max path to [get_full_name $pin] at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# One nominal extraction, read at each corner with sign-off's capacitance factor.
set spef $::env(ECO_FINISH_SPEF)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
set file [open $spef]
set nominal [read $file]
close $file
foreach {corner factor} $::env(CORNER_CAPACITANCE) {
  set scaled [file rootname $spef]_$corner.spef
  set file [open $scaled w]
  puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $factor PF"]
  close $file
  read_spef -corner $corner $scaled
}

foreach inst [$block getInsts] {
  if {[string match {u_axi.s_axi_rdata\\\[[89]\\\]*} [$inst getName]]} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    note [format "after: %s/D setup %.3f ns slow, hold %.3f ns fast" [$inst getName] \
      [corner_slack $pin slow max] [corner_slack $pin fast min]]
  }
}
note [format "after: setup %.3f ns slow, %.3f ns fast; hold %.3f ns slow, %.3f ns fast" \
  [worst max slow] [worst max fast] [worst min slow] [worst min fast]]
detailed_route -check_only -output_drc $::env(ECO_FINISH_DRC)
note "after: [check_wiring] wiring faults, [check_antennas] antenna violations"
close $report

# database, then the DEF and netlist as the flow's final stage writes them
write_db $::env(ECO_OUT_DIR)/final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_OUT_DIR)/final.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || $signals eq {}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(ECO_OUT_DIR)/final.v -remove_cells $physical
