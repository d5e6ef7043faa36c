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
remove_fillers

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
proc extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(ECO_SPEF)
  write_spef $spef
  set file [open $spef]
  set nominal [read $file]
  close $file
  foreach {corner factor} $::env(CORNER_CAPACITANCE) {
    set file [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $factor PF"]
    close $file
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_arrival {clock} {
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] { arrival $pin }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc clock_figures {} {
  set arrivals {}
  foreach clock {clk aclk} {
    lappend arrivals {*}[lmap pin [all_registers -clock $clock -clock_pins] { arrival $pin }]
  }
  return [format "insertion %.3f ns, skew %.3f ns, aclk mean minus clk %+.3f ns" \
    [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
    [expr {[mean_arrival aclk] - [mean_arrival clk]}]]
}

proc timing_figures {} {
  return [format "setup %.3f ns, hold %.3f ns, %d pins over the flow slew limit" [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count]]
}

proc cell_delay {inst} {
  set in [arrival [get_pins [get_full_name $inst]/A]]
  set out [arrival [get_pins [get_full_name $inst]/X]]
  return [expr {$out - $in}]
}

# Signal nets with two or more pins and no wire. A repair that tries edits and takes them back can leave
# the nets it tried without their wires.
proc wireless_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      incr count
    }
  }
  return $count
}

# New and resized cells are legalized alone, and every net whose pins moved is routed again.
proc route_edits {} {
  set moved {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
  foreach inst $::edited {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $moved {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $::edited {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set ::edited {}
}

# Antenna diodes (flow/antenna_diode_procs.tcl): every buffer this stage puts on a net whose ends carry
# diodes takes the net's far end behind it, diodes and all, so each repair below is followed by a pass that
# puts a diode beside every end left without one.
source $::env(ANTENNA_DIODE_PROCS)
source $::env(ANTENNA_DIODE_MEND)
set ::diode_master [antenna_diode_master $::env(ANTENNA_DIODE_CELL)]

# the one gate on an input port's net, diodes aside, and the net that it drives
proc port_gate {port} {
  set gates {}
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend gates [$iterm getInst]
    }
  }
  if {[llength $gates] != 1} {
    error "eco: $port drives [llength $gates] gates, not one"
  }
  foreach iterm [[lindex $gates 0] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [list [lindex $gates 0] [$iterm getNet]]
    }
  }
  error "eco: the gate on $port drives no net"
}

set ::edited {}
extract
note "routed database: [clock_figures]"
note "routed database: [timing_figures]"

# clock trims
# The tree is balanced on placement estimates, so its routed arrivals stray. Each round measures the
# extracted tree and trims it: a delay cell before sinks that lead the clk mean, a larger driver for sinks
# that lag it, the aclk root chain extended or resized until the two means meet, and a larger cell for
# each clock buffer with a slow edge.
lassign $::env(ECO_DELAY_CELLS) coarse_cell fine_cell
set sizes $::env(ECO_CLOCK_SIZES)
for {set round 1} {$round <= $::env(ECO_CLOCK_ROUNDS)} {incr round} {
  global_route -start_incremental
  set clk_mean [mean_arrival clk]
  set changes 0

  # early sinks
  # Sinks that lead the clk mean get a delay cell before them, one for each net that drives them. The
  # memories' clock pins, which hang straight off their gates, have the tighter bound.
  set early [dict create]
  set late [dict create]
  foreach clock {clk aclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set lead [expr {$clk_mean - [arrival $pin]}]
      set memory [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_NAME)}]
      set net [get_full_name [get_nets -of_objects $pin]]
      if {$lead > ($memory ? $::env(ECO_MEMORY_LEAD) : $::env(ECO_EARLY_LEAD))} {
        dict lappend early $net [list $pin $lead]
      } elseif {-$lead > $::env(ECO_LATE_LAG)} {
        dict lappend late $net [list $pin $lead]
      }
    }
  }
  dict for {net sinks} $early {
    set pins [lmap sink $sinks { lindex $sink 0 }]
    set lead [tcl::mathfunc::min {*}[lmap sink $sinks { lindex $sink 1 }]]
    set type [expr {$lead > $::env(ECO_COARSE_STEP) ? $coarse_cell : $fine_cell}]
    set buffer [insert_buffer -buffer_cell $type -load_pins $pins -buffer_name clock_trim -net_name clock_trim]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setDoNotTouch 1
    lappend ::edited $inst
    # a delay cell drives one pin at most, so a group gets a buffer behind it
    if {$type eq $coarse_cell && [llength $pins] > 1} {
      set buffer [insert_buffer -buffer_cell $::env(ECO_TRIM_DRIVER) -load_pins $pins -buffer_name clock_trim \
        -net_name clock_trim]
      set inst [$block findInst [get_full_name $buffer]]
      $inst setDoNotTouch 1
      lappend ::edited $inst
    }
    incr changes
    note [format "round %d: %s before %d sinks of %s, which lead the clk mean by %.3f ns or more" $round $type \
      [llength $pins] $net $lead]
  }

  # late sinks
  # The cell that drives sinks which lag the clk mean takes the next size up.
  dict for {net sinks} $late {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    set inst [$block findInst [get_full_name $driver]]
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $sizes $master]
    if {$step < 0 || $step == [llength $sizes] - 1 || $inst in $::edited} {
      continue
    }
    set lag [tcl::mathfunc::max {*}[lmap sink $sinks { expr {-[lindex $sink 1]} }]]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster [lindex $sizes [expr {$step + 1}]]]
    $inst setDoNotTouch $touch
    lappend ::edited $inst
    incr changes
    note [format "round %d: %s resized to %s, its sinks up to %.3f ns after the clk mean" $round \
      [$inst getName] [lindex $sizes [expr {$step + 1}]] $lag]
  }

  # aclk root chain
  # A new cell goes behind the chain's first cell, not on the port's net, whose diodes and their wires,
  # joined to the pin on its own metal, stay as they were routed.
  set gap [expr {$clk_mean - [mean_arrival aclk]}]
  if {$gap > $::env(ECO_ACLK_TOLERANCE)} {
    set type [expr {$gap > $::env(ECO_COARSE_STEP) ? $coarse_cell : $fine_cell}]
    # the chain's cells and nets are held from repair; the first cell and its net are let go for the edit
    lassign [port_gate $::env(CLOCK_BALANCE_PORT)] driver net
    set held [list [$driver isDoNotTouch] [$net isDoNotTouch]]
    $driver setDoNotTouch 0
    $net setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $type -net [$net getName] -buffer_name aclk_delay -net_name aclk_delay]
    $driver setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setDoNotTouch 1
    lappend ::edited $inst
    incr changes
    note [format "round %d: %s added behind the aclk port's first cell, aclk %.3f ns before the clk mean" $round \
      $type $gap]
  } elseif {$gap < -$::env(ECO_ACLK_TOLERANCE)} {
    # The chain's cell whose delay, swapped for the fine cell's, best takes up the gap is resized.
    set best {}
    set best_error 1e9
    foreach inst [get_cells aclk_delay*] {
      if {[get_property $inst ref_name] ne $coarse_cell} {
        continue
      }
      set saving [expr {[cell_delay $inst] * (1.0 - $::env(ECO_FINE_SHARE))}]
      set error [expr {abs(-$gap - $saving)}]
      if {$error < $best_error} {
        set best $inst
        set best_error $error
      }
    }
    if {$best ne {}} {
      set inst [$block findInst [get_full_name $best]]
      $inst setDoNotTouch 0
      $inst swapMaster [$db findMaster $fine_cell]
      $inst setDoNotTouch 1
      lappend ::edited $inst
      incr changes
      note [format "round %d: %s resized to %s, aclk %.3f ns after the clk mean" $round [get_full_name $best] \
        $fine_cell [expr {-$gap}]]
    }
  }

  # slow clock edges
  # Clock buffers with a slow edge, and the drivers of sinks that see one, take the next size up.
  set drivers {}
  foreach clock {clk aclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
        set net [get_nets -of_objects $pin]
        lappend drivers [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [get_property [get_pins [$inst getName]/X] slew_max] > $::env(ECO_CLOCK_SLEW)} {
      lappend drivers [$inst getName]
    }
  }
  foreach name [lsort -unique $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $sizes $master]
    if {$step < 0 || $step == [llength $sizes] - 1 || $inst in $::edited} {
      continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster [lindex $sizes [expr {$step + 1}]]]
    $inst setDoNotTouch $touch
    lappend ::edited $inst
    incr changes
    note [format "round %d: %s resized to %s for a slow clock edge" $round $name [lindex $sizes [expr {$step + 1}]]]
  }

  if {!$changes} {
    global_route -end_incremental
    note "round $round: the clock trees need no trim"
    break
  }
  route_edits
  extract
  note "round $round: [clock_figures]"
}

# read captures
# A memory's read data leaves it about 5.4 ns after its clock at the slow corner, and the register that
# takes it sits one or two buffers away, so where such a path ends under ECO_READ_SETUP_MARGIN no repair of
# logic can mend it. The capture register's clock is taken later instead: a buffer (ECO_READ_DELAY_CELL)
# goes before the clock pins of those registers, one for each net that drives them, where the register's
# own launches have ECO_READ_LAUNCH_SLACK to spare at the slow corner, its data has ECO_READ_HOLD_SLACK of
# hold at the fast corner, and its clock, ECO_READ_DELAY later, still arrives by ECO_READ_LATEST, inside
# the specification's insertion delay target.
proc read_captures {} {
  set sinks [dict create]
  set latest $::env(ECO_READ_LATEST)
  foreach clock {clk aclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set sinks [get_full_name [get_cells -of_objects $pin]] $pin
    }
  }
  set groups [dict create]
  set count 0
  set skipped 0
  foreach path [find_timing_paths -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_READ_SETUP_MARGIN)] {
    set start [get_cells -of_objects [get_property $path startpoint]]
    if {[get_property $start ref_name] ne $::env(SRAM_NAME)} {
      continue
    }
    set register [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {![dict exists $sinks $register]} {
      continue
    }
    set clock_pin [dict get $sinks $register]
    set launch [find_timing_paths -from [get_cells $register] -corner slow -path_delay max]
    set hold [find_timing_paths -to [get_property $path endpoint] -corner fast -path_delay min]
    if {([llength $launch] && [get_property [lindex $launch 0] slack] < $::env(ECO_READ_LAUNCH_SLACK))
        || ([llength $hold] && [get_property [lindex $hold 0] slack] < $::env(ECO_READ_HOLD_SLACK))
        || [arrival $clock_pin] + $::env(ECO_READ_DELAY) > $latest} {
      incr skipped
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    incr count
  }
  if {!$count} {
    note "read captures: none under [format %.3f $::env(ECO_READ_SETUP_MARGIN)] ns that can take a later clock\
 ($skipped left as they are)"
    return
  }
  global_route -start_incremental
  dict for {net pins} $groups {
    set buffer [insert_buffer -buffer_cell $::env(ECO_READ_DELAY_CELL) -load_pins $pins -buffer_name read_capture \
      -net_name read_capture]
    set inst [$::block findInst [get_full_name $buffer]]
    $inst setDoNotTouch 1
    lappend ::edited $inst
  }
  route_edits
  extract
  note "read captures: $::env(ECO_READ_DELAY_CELL) before $count registers that take memory read data, on\
 [dict size $groups] clock nets ($skipped left as they are): [clock_figures]"
  note "read captures: [timing_figures]"
}
read_captures

# diodes
# Each end of a net that crosses the macro's edge or a memory's, as the layout stands, that has no diode of
# its own on its net within ANTENNA_DIODE_REACH um (ANTENNA_INPUT_REACH um of a memory input) gets one
# beside it; the new diodes alone are legalized and their nets routed again.
proc mend_diodes {name} {
  global_route -start_incremental
  lassign [antenna_diode_mend $::block $::diode_master \
    [expr {round($::env(ANTENNA_DIODE_GAP) * [$::block getDbUnitsPerMicron])}] \
    [expr {round($::env(ANTENNA_DIODE_REACH) * [$::block getDbUnitsPerMicron])}] \
    [expr {round($::env(ANTENNA_INPUT_REACH) * [$::block getDbUnitsPerMicron])}] $::env(ANTENNA_TIE_CELLS) {} \
    antenna_eco] added counts
  if {![llength $added]} {
    global_route -end_incremental
    note "diodes $name: every end has its diode"
    return
  }
  set ::edited $added
  route_edits
  extract
  note "diodes $name: [llength $added] added ([join [lmap {kind n} $counts { format "%s %d" $kind $n }] {, }]):\
 [timing_figures]"
}

# nets next to themselves
# The router checks no spacing between two pieces of one net, and its routes can leave them closer than
# the layer allows (a TopMetal1 notch on one layout). The detailed router's own rule checker, run in
# OpenROAD on a DEF of the stage (flow/route_check.tcl), names the nets; their wires go, and they are routed
# again within an incremental global route, which may move the wires of nets around them too. So this
# runs before the timing repair, and once more after it, followed by the router's routed repair again
# (ECO_RECHECK_REPAIR). Clock nets stay as routed, since a new route moves the balanced tree's arrivals;
# what the checker flags on them, and what it flags at the end, is left to sign-off.
proc flagged_nets {name} {
  set def $::env(ECO_CHECK_DIR)/$name.def
  set rpt $::env(ECO_CHECK_DIR)/$name.rpt
  write_def $def
  exec env CHECK_LEFS=$::env(ECO_LEFS) CHECK_DEF=$def CHECK_REPORT=$rpt CHECK_THREADS=$::env(ECO_CHECK_THREADS) \
    openroad -no_splash -exit $::env(ECO_ROUTE_CHECK) > $::env(ECO_CHECK_DIR)/$name.log 2>@1
  set file [open $rpt]
  set text [read $file]
  close $file
  set names {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      lappend names [string range $source 4 end]
    }
  }
  set signals {}
  set clocks {}
  foreach net_name [lsort -unique $names] {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {\\ {}} $net_name]]
    }
    if {$net eq "NULL"} {
      error "route check: no net $net_name in the database"
    }
    if {[$net getSigType] eq "CLOCK"} {
      lappend clocks [$net getName]
    } elseif {[$net getSigType] ni {POWER GROUND}} {
      lappend signals $net
    }
  }
  set count [regexp -all -line {^violation type} $text]
  note "route check $name: $count violations by the router's checker, on [llength $signals] signal nets\
 and [llength $clocks] clock nets ([join $clocks {, }])"
  return $signals
}

proc reroute {name nets} {
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  extract
  note "route check $name: [llength $nets] nets routed again: [timing_figures]"
}

set nets [flagged_nets before_repair]
if {[llength $nets]} {
  reroute before_repair $nets
}

# timing repair
# Slew, load, setup and hold left on the routed wires, the hold of the delayed memory clocks among them,
# go to the router's own routed repair, which routes and extracts each round again.
source $::env(ECO_REPAIR_TCL)
extract
mend_diodes after_repair

set nets [flagged_nets after_repair]
if {[llength $nets]} {
  reroute after_repair $nets
  source $::env(ECO_RECHECK_REPAIR)
  extract
  note "route check after_repair: routed repair again: [timing_figures]"
  mend_diodes "after the repair again"
}
flagged_nets end
note "after the stage: [clock_figures]"
note "after the stage: [timing_figures]"
close $report

write_db $::env(ECO_OUTPUT)
