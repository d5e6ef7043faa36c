set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# scan flops
# Every flip-flop takes its scan twin (sg13g2_dfrbp* to sg13g2_sdfrbp*) in odb, ahead of the grid, because
# the stock scan_replace crashes on IHP once the grid exists. Each scan enable joins scan_en and each scan
# input reads the flop's own Q, which holds the flop in shift until the chains are stitched.
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
set area_before 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    continue
  }
  set area_before [expr {$area_before + $area}]
  if {![regexp {^sg13g2_dfrbp(q?)_([0-9]+)$} [$master getName] -> q size]} {
    continue
  }
  set twin [$db findMaster sg13g2_sdfrbp${q}_$size]
  if {$twin eq "NULL"} {
    error "scan_replace: [$inst getName] ([$master getName]) has no scan twin"
  }

  # The twin has two more pins, which swapMaster refuses, so it takes the flop's name and nets instead.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  if {![dict exists $nets Q]} {
    set net [odb::dbNet_create $block "${name}_scan_q"]
    [$scan findITerm Q] connect $net
    dict set nets Q $net
  }
  [$scan findITerm SCD] connect [dict get $nets Q]
  [$scan findITerm SCE] connect $scan_en
  incr swapped
}

# clock gates
# The gates that synthesis inferred come with their scan enable tied low, which would stop their
# registers in shift. They take scan_en, and the tie cells that fed them go.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set opened 0
foreach inst $gates {
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net ne "NULL"} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$net getBTerms]] || [llength $drivers] != 1} {
      continue
    }
    if {![string match sg13g2_tie* [[[lindex $drivers 0] getMaster] getName]]} {
      continue
    }
  }
  $pin disconnect
  $pin connect $scan_en
  incr opened
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [lindex $drivers 0]
    odb::dbNet_destroy $net
  }
}

set left {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "scan_replace: [llength $left] flip-flops without scan, such as [lindex $left 0]"
}

# figures after replacement
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set area_after 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set area_after [expr {$area_after + $area}]
  }
}
set report [open $::env(REPORTS_DIR)/scan_replace.rpt w]
puts $report [format "scan flops %d" $swapped]
puts $report [format "clock gates moved to scan_en %d" $opened]
puts $report [format "cell area before %.1f um2" $area_before]
puts $report [format "cell area after %.1f um2" $area_after]
puts $report [format "macro area %.1f um2" $macro_area]
puts $report [format "core area %.1f um2" $core_area]
puts $report [format "utilization %.2f%%" [expr {100.0 * ($area_after + $macro_area) / $core_area}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/scan_replace.rpt]
