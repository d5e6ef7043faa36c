foreach lef $::env(PAIR_LEFS) {
  read_lef $lef
}
foreach lib $::env(PAIR_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PAIR_NETLIST)
link_design arborg_pair
read_sdc $::env(PAIR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# outline
# The engines abut in the middle, and a margin of rows around them holds the port buffers, the clock
# buffers and the ties. The margins are whole rows and whole sites, so that the engines sit on the
# pair's row and track grid and their chain pins keep their offsets.
set west [$block findInst u_engine0]
set east [$block findInst u_engine1]
set engine [$west getMaster]
set engine_width [microns [$engine getWidth]]
set engine_height [microns [$engine getHeight]]
set margin $::env(PAIR_MARGIN)
set inset_x $::env(PAIR_INSET_X)
set inset_y $::env(PAIR_INSET_Y)
set die_width [expr {2 * $engine_width + 2 * $margin}]
set die_height [expr {$engine_height + 2 * $margin}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]
source $::env(MAKE_TRACKS)
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
puts [format "pair: die %.2f x %.2f um, engines %.2f x %.2f um, margin %.2f um" \
  $die_width $die_height $engine_width $engine_height $margin]

# engines
place_macro -macro_name u_engine0 -location [list $margin $margin] -orientation R0 -exact
place_macro -macro_name u_engine1 -location [list [expr {$margin + $engine_width}] $margin] -orientation R0 -exact
$west setPlacementStatus FIRM
$east setPlacementStatus FIRM
cut_rows -halo_width_x $::env(PAIR_HALO) -halo_width_y $::env(PAIR_HALO)

# The abstract blocks only the engines' own metal. The signal layers are blocked over the rest of each
# engine too, short of its pins, so that no wire of the pair crosses an engine.
set inset [expr {round($::env(PAIR_HALO) * $dbu)}]
foreach inst [list $west $east] {
  set box [$inst getBBox]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# chain nets
# Every net between the two engines must join two pins that touch at the shared edge. They get no
# buffer and no wire.
set links {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
  set insts [lsort [lmap iterm $iterms { [$iterm getInst] getName }]]
  if {$insts ne {u_engine0 u_engine1}} continue
  set boxes [lmap iterm $iterms { $iterm getBBox }]
  lassign $boxes first second
  if {[$first xMax] != [$second xMin] && [$second xMax] != [$first xMin]} {
    error "pair: [$net getName] joins pins that do not meet at the shared edge"
  }
  if {[$first yMin] >= [$second yMax] || [$second yMin] >= [$first yMax]} {
    error "pair: [$net getName] joins pins at different heights"
  }
  lappend links $net
}
if {[llength $links] != $::env(PAIR_LINKS)} {
  error "pair: [llength $links] chain nets meet at the shared edge, $::env(PAIR_LINKS) expected"
}
set_dont_touch [lmap net $links { $net getName }]
puts "pair: [llength $links] chain nets meet at the shared edge"

# pins
# Each port takes the layer and offset of the engine pin behind it, moved out to the pair's edge. A port
# that reaches both engines (clocks, resets, test controls) sits midway between their pins, so that the
# two branches are equally long.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[[[$iterm getInst] getMaster] getName] eq [$engine getName] ? $iterm : ""}
  }] {}]
  if {![llength $pins]} {
    error "pair: port [$bterm getName] reaches no engine pin"
  }
  set x 0.0
  set y 0.0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
  }
  set mpin [[lindex $pins 0] getMTerm]
  set layer [[[lindex [[lindex [$mpin getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set first [[lindex $pins 0] getBBox]
  set width [microns [expr {[$first xMax] - [$first xMin]}]]
  set height [microns [expr {[$first yMax] - [$first yMin]}]]
  if {[$first xMin] == [[$west getBBox] xMin]} {
    set location [list [expr {$width / 2}] [microns $y]]
  } elseif {[$first xMax] == [[$east getBBox] xMax]} {
    set location [list [expr {[microns [$die xMax]] - $width / 2}] [microns $y]]
  } elseif {[$first yMin] == [[$west getBBox] yMin]} {
    set location [list [microns $x] [expr {$height / 2}]]
  } elseif {[$first yMax] == [[$west getBBox] yMax]} {
    set location [list [microns $x] [expr {[microns [$die yMax]] - $height / 2}]]
  } else {
    error "pair: engine pin of [$bterm getName] is on no edge"
  }
  place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size [list $width $height]
}

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# The TopMetal2 straps are the pair's supply pins. They cross every TopMetal1 strap of the engines,
# which a macro grid joins with vias alone. The margins get rails and TopMetal1 straps of their own,
# which stop at the engines' blockages.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 10.08 -offset 2.0
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PAIR_STRAP_WIDTH) -pitch $::env(PAIR_STRAP_PITCH) \
  -offset $::env(PAIR_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name engines -macro -cells [$engine getName] -voltage_domains CORE -grid_over_pg_pins -halo 0
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}
pdngen
write_def $::env(PAIR_OUT)/floorplan.def

# clock branches
# A strong buffer beside each engine's clock pin gives it a sharp edge, and a root buffer at the port
# drives both branches, which are equally long, so that the engines' clocks arrive together.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach clock {clk aclk} {
  foreach inst [list $west $east] {
    set iterm [$inst findITerm $clock]
    set box [$iterm getBBox]
    set name ${clock}_leaf_[string range [$inst getName] end end]
    insert_buffer -buffer_cell $::env(PAIR_CLOCK_BUFFER) -load_pins [list [$inst getName]/$clock] \
      -location [list [microns [$box xMin]] [expr {[microns [$box yMin]] - 2 * $row_height}]] \
      -buffer_name $name -net_name $name
  }
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  insert_buffer -buffer_cell $::env(PAIR_CLOCK_BUFFER) -net $clock \
    -location [list [microns [$pin xMin]] [expr {[microns [$pin yMax]] + $row_height}]] \
    -buffer_name ${clock}_root -net_name ${clock}_branch
}

# port buffers
# buffer_ports leaves out the clocks and the inputs under case analysis, which get theirs one by one.
buffer_ports -inputs -outputs -buffer_cell $::env(PAIR_PORT_BUFFER)
foreach port {scan_en test_mode} {
  set bterm [$block findBTerm $port]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  insert_buffer -buffer_cell $::env(PAIR_PORT_BUFFER) -net $port \
    -location [list [microns [$box xMin]] [expr {[microns [$box yMax]] + $row_height}]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ties
# Each engine_id pin gets its own tie cell beside it.
repair_tie_fanout -separation 2.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2.0 sg13g2_tiehi/L_HI

# antenna diodes
# The engines' abstracts carry no antenna model of the wire and gates behind their pins, and a diode
# protects a wire only from the layer that joins it on. So a diode goes beside each engine input that
# logic drives, just outside the engine, and beside each gate that an engine output drives, and the pair's
# own input ports get one beside the pin and beside each gate behind it. The chain nets join abutted pins
# with no wire of the pair; the engines' own diodes stand beside those pins.
source $::env(ANTENNA_DIODE_PROCS)
set diode [antenna_diode_master $::env(ANTENNA_DIODE_CELL)]
lassign [antenna_diode_ports $block $diode antenna_port] port_pins port_sinks
lassign [antenna_diode_blocks $block $diode [expr {round($::env(PAIR_HALO) * $dbu)}] $::env(ANTENNA_TIE_CELLS) \
  [lmap net $links { $net getName }] antenna_engine] engine_inputs engine_sinks tied_engine_inputs
global_connect
puts "pair: $::antenna_diode_count antenna diodes, beside $port_pins input pins and $port_sinks gates behind them,\
 $engine_inputs engine inputs and $engine_sinks gates behind engine outputs ($tied_engine_inputs tied engine inputs left out)"

# placement
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
filler_placement $::env(FILL_CELLS)

# route
global_route -congestion_iterations 30
detailed_route -output_drc $::env(PAIR_OUT)/route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5

# chain nets after routing
foreach net $links {
  if {[$net getWire] ne "NULL" || [llength [$net getITerms]] != 2} {
    error "pair: [$net getName] got a wire or a cell"
  }
}
puts "pair: [llength $links] chain nets have no wire and no cell"

# cells
set count [dict create]
foreach inst [$block getInsts] {
  dict incr count [[$inst getMaster] getName]
}
dict for {master number} $count {
  puts "pair: $number $master"
}

write_def $::env(PAIR_OUT)/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(PAIR_OUT)/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PAIR_OUT)/final.spef
