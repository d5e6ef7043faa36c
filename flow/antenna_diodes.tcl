# Antenna diodes at the edges of hardened blocks, then the global router's settings
# The memories' abstracts and the abstract that a chip top reads of this macro do not model the wire and
# gates behind their pins in full, so a net that crosses a block's edge can break the kit's antenna rule
# in the stream while the router's own check passes. A diode protects a wire only from the layer that
# joins it on, so one goes beside each end of such a net: beside the pin of every input port and beside
# each gate that the port drives, beside every memory input that logic drives, and beside each gate that a
# memory output drives. Inputs that a tie cell drives are left out, since the tie's own diffusion joins
# them on the first metal. The supplies are then connected and the diodes legalized into free sites
# around cells that stay where they are, before the first global route.
# Hook scripts run inside a procedure, so the procedures take what they share as arguments.

source [file join [file dirname [info script]] antenna_diode_procs.tcl]

proc antenna_diodes_insert {} {
  set block [ord::get_db_block]
  set master [antenna_diode_master $::env(ANTENNA_DIODE_CELL)]
  set gap [expr {round($::env(ANTENNA_DIODE_GAP) * [$block getDbUnitsPerMicron])}]
  lassign [antenna_diode_ports $block $master antenna_port] port_pins port_sinks
  lassign [antenna_diode_blocks $block $master $gap $::env(ANTENNA_TIE_CELLS) {} antenna_memory] \
    memory_inputs memory_sinks tied_memory_inputs

  global_connect
  antenna_diode_legalize $block
  check_placement -verbose

  set report [open $::env(REPORTS_DIR)/antenna_diodes.rpt w]
  puts $report "antenna diodes ($::env(ANTENNA_DIODE_CELL)) inserted before global routing: $::antenna_diode_count"
  foreach kind {port_pins port_sinks memory_inputs memory_sinks tied_memory_inputs} {
    puts $report [format "  %-20s %d" $kind [set $kind]]
  }
  close $report
  puts "antenna diodes: $::antenna_diode_count inserted"
}

antenna_diodes_insert
source $::env(ANTENNA_ROUTE_TCL)
