foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# The flat role times the routed netlist with its parasitics. The model role times a wrapper that holds
# one instance of the Liberty cell, with the same ports and the same constraints.
set top $::env(CHECK_TOP)
switch $::env(CHECK_ROLE) {
  flat {
    read_verilog $::env(CHECK_NETLIST)
    link_design $top
  }
  model {
    read_liberty $::env(CHECK_MODEL)
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      error "port_slack: no LEF master $top"
    }

    # buses from the pin names
    set width [dict create]
    set direction [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> base index]} {
        dict set width $base [expr {max($index + 1, [dict exists $width $base] ? [dict get $width $base] : 0)}]
      } else {
        set base $pin
        dict set width $base 0
      }
      dict set direction $base [string tolower [$mterm getIoType]]
    }

    set wrapper [file join $::env(CHECK_DIR) ${top}_model.v]
    set out [open $wrapper w]
    puts $out "module ${top}_model ("
    puts $out "  [join [dict keys $width] ",\n  "]"
    puts $out ");"
    dict for {base bits} $width {
      set range [expr {$bits ? "\[[expr {$bits - 1}]:0\] " : ""}]
      puts $out "  [dict get $direction $base] $range$base;"
    }
    puts $out "  $top u_model ("
    puts $out "    [join [lmap base [dict keys $width] { format ".%s(%s)" $base $base }] ",\n    "]"
    puts $out "  );"
    puts $out "endmodule"
    close $out

    read_verilog $wrapper
    link_design ${top}_model
  }
  default {
    error "port_slack: CHECK_ROLE must be flat or model"
  }
}

read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# A bound set with -ignore_clock_latency has no counterpart in a model, whose arcs hold the latency.
# These inputs are timed in both roles as ordinary inputs of their clock instead, and keep no hold check.
foreach {port clock} $::env(CHECK_PLAIN_INPUTS) {
  unset_path_exceptions -from [get_ports $port]
  set_input_delay 0.0 -clock $clock [get_ports $port]
  set_false_path -hold -from [get_ports $port]
}
if {$::env(CHECK_ROLE) eq "flat"} {
  read_spef $::env(CHECK_SPEF)
}

# Worst setup and hold slack of the paths from each input and to each output. The port delays count
# from the clock's edge at its port in both roles, because the model has no register to refer them to.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set table [open $::env(CHECK_TABLE) w]
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
  if {$port in $clock_ports} continue
  foreach side {max min} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
    puts $table [format "%s input %s %s" $port $side \
      [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]]
  }
}
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
  foreach side {max min} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $side]
    puts $table [format "%s output %s %s" $port $side \
      [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]]
  }
}
close $table
