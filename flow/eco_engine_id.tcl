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
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_LAYER_RC)
foreach script $::env(ECO_ROUTE_SCRIPTS) {
  source $script
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# One nominal extraction, read at each corner with sign-off's capacitance factor.
proc extract {spef} {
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
}

proc corner_slack {pin corner min_max} {
  set paths [find_timing_paths -to $pin -corner $corner -path_delay $min_max -sort_by_slack]
  if {$paths eq ""} {
    error "eco: no $min_max path to [get_full_name $pin] at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc worst {min_max corner} {
  set paths [find_timing_paths -corner $corner -path_delay $min_max -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

proc design_figures {} {
  return [format "setup %.3f ns slow, %.3f ns fast; hold %.3f ns slow, %.3f ns fast" \
    [worst max slow] [worst max fast] [worst min slow] [worst min fast]]
}

# objects by name
# Registers keep their RTL names through synthesis and layout, and ports keep theirs, so the edit finds
# everything it touches by those names and never by the numbered names of one synthesis run.
# The database keeps the escapes of the netlist's names, which the match leaves out.
proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern, one expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# An input port drives a single buffer, whose output carries the port's value inside the macro.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "eco: port $name drives [llength $loads] pins, one buffer expected"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "eco: port $name drives [$buffer getName], which is not a buffer"
  }
  return [pin_net $buffer X]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set added {}

proc add_gate {name master inputs output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm [lindex $output 0]] connect [lindex $output 1]
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER {
        $iterm connect $::vdd
      }
      GROUND {
        $iterm connect $::vss
      }
    }
  }
  lappend ::added $inst
  return $inst
}

# before
extract $::env(ECO_OUT_DIR)/before.spef
note "before: [design_figures]"

set rdata [dict create]
foreach bit {8 9} {
  dict set rdata $bit [register "u_axi.s_axi_rdata\\\[$bit\\\]*"]
}
set arready [register "u_axi.s_axi_arready*"]
dict for {bit inst} $rdata {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
  note [format "before: %s/D setup %.3f ns slow, hold %.3f ns fast" [$inst getName] \
    [corner_slack $pin slow max] [corner_slack $pin fast min]]
}

# the edit
# CONFIG is register 0x00E, decoded from araddr[11:2], and the read data register of each bit takes the
# multiplexer's value at the address handshake and holds it otherwise. CONFIG read 0 in bits 8 and 9, so
# each bit's next value becomes the old one ORed with the strap bit while a CONFIG read is handshaken.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [$inst getSourceType]]
  }
}
remove_fillers

set address [dict create]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  dict set address $bit [port_net "s_axi_araddr\[$bit\]"]
}
set arvalid [port_net s_axi_arvalid]
set strap [list [port_net "engine_id\[0\]"] [port_net "engine_id\[1\]"]]
set ready [pin_net $arready Q]

foreach name {eco_config_high eco_config_low eco_config_valid eco_config_read} {
  set $name [odb::dbNet_create $block $name]
}
add_gate eco_config_high_u sg13g2_nor4_1 [list A [dict get $address 6] B [dict get $address 7] \
  C [dict get $address 8] D [dict get $address 9]] [list Y $eco_config_high]
add_gate eco_config_low_u sg13g2_nor3_1 [list A [dict get $address 10] B [dict get $address 11] \
  C [dict get $address 2]] [list Y $eco_config_low]
add_gate eco_config_valid_u sg13g2_and4_1 [list A [dict get $address 3] B [dict get $address 4] \
  C [dict get $address 5] D $arvalid] [list X $eco_config_valid]
add_gate eco_config_read_u sg13g2_and4_1 [list A $eco_config_high B $eco_config_low C $eco_config_valid \
  D $ready] [list X $eco_config_read]

dict for {bit inst} $rdata {
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  set new [odb::dbNet_create $block eco_rdata_$bit]
  $iterm disconnect
  $iterm connect $new
  add_gate eco_rdata_${bit}_u sg13g2_a21o_1 [list A1 $eco_config_read A2 [lindex $strap [expr {$bit - 8}]] \
    B1 $old] [list X $new]
}

# placement
# A cell that drives a pin of the 1.0 layout belongs beside that pin, and the decode among the drivers of
# its inputs. No 1.0 cell moves. The fill cells that the new cells do not cover go back where they were,
# and the rest of each gap is filled anew.
proc start_point {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ni $::added} {
        lappend points [$other getInst]
      }
    }
  }
  if {$points eq {}} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [$other getInst] ni $::added} {
          lappend points [$other getInst]
        }
      }
    }
  }
  if {$points eq {}} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  set xs [lmap peer $points { set box [$peer getBBox]; expr {([$box xMin] + [$box xMax]) / 2} }]
  set ys [lmap peer $points { set box [$peer getBBox]; expr {([$box yMin] + [$box yMax]) / 2} }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Each new cell takes the nearest run of sites that holds only fill and lies under no wire of the layers
# through which its pins are reached, so that the router reaches them with every other wire held.
set runs {}
set file [open $::env(ECO_FREE_SITES)]
foreach line [split [string trim [read $file]] "\n"] {
  lappend runs $line
}
close $file
set site [[[lindex [$block getRows] 0] getSite] getWidth]

foreach inst $added {
  lassign [start_point $inst] start_x start_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance {}
  set index 0
  foreach run $runs {
    lassign $run first last y orient
    if {$last - $first >= $width} {
      set x [expr {min(max($start_x, $first), $last - $width)}]
      set x [expr {$first + (($x - $first) / $site) * $site}]
      set distance [expr {abs($x - $start_x) + abs($y - $start_y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $index $x $y $orient]
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best eq {}} {
    error "eco: no free run of sites for [$inst getName]"
  }
  lassign $best index x y orient
  lassign [lindex $runs $index] first last
  set runs [lreplace $runs $index $index [list $first $x $y $orient] [list [expr {$x + $width}] $last $y $orient]]
  $inst setOrient [expr {$orient eq "N" ? "R0" : "MX"}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach inst $added {
  set box [$inst getBBox]
  note [format "added %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

set boxes [lmap inst $added { $inst getBBox }]
set restored 0
foreach cell $fill {
  lassign $cell name master x y orient status source
  set width [$master getWidth]
  set height [$master getHeight]
  set clear 1
  foreach box $boxes {
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  $inst setSourceType $source
  incr restored
}
note "fill cells put back: $restored of [llength $fill]"
filler_placement $::env(FILL_CELLS)

# nets to route
# The nets whose pins changed lose their wires. The router wires them again in a session of its own, in
# which every other net is held as it is.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets with new pins: [llength $touched]"
close $report

global_connect
write_def $::env(ECO_OUT_DIR)/edited.def

# The flow's stages wrote the platform's wire and via resistance into the database's technology, which
# the extraction reads. The later sessions start from the LEF and take these values over.
set tech [$db getTech]
set file [open $::env(ECO_OUT_DIR)/tech_rc.tcl w]
puts $file "set tech \[\[ord::get_db\] getTech\]"
foreach layer [$tech getLayers] {
  puts $file [format {set layer [$tech findLayer %s]} [$layer getName]]
  foreach value {Resistance Capacitance EdgeCapacitance} {
    puts $file [format {$layer set%s %.12g} $value [$layer get$value]]
  }
}
foreach via [$tech getVias] {
  puts $file [format {[$tech findVia %s] setResistance %.12g} [$via getName] [$via getResistance]]
}
close $file
set file [open $::env(ECO_OUT_DIR)/touched_nets.txt w]
puts $file [join [lsort [lmap net $touched { $net getName }]] "\n"]
close $file
