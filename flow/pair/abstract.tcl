read_db $::env(VIEW_ODB)

# The obstructions follow the metal. A single obstruction over the die covered the north and south pins
# too, because the grid's vias reach 0.63 um past the die there, and the level above could not reach them.
write_abstract_lef $::env(VIEW_LEF)

# pin order by edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] == [$die xMin]} {
        set edge west
        set offset $y
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set offset $y
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set offset $x
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set offset $x
      } else {
        error "pin [$bterm getName] does not touch the die edge"
      }
      lappend pins [list $edge $offset [$bterm getName] [[$box getTechLayer] getName] [string tolower [$bterm getIoType]]]
    }
  }
}

set out [open $::env(VIEW_PINS) w]
puts $out "# [$block getName] [format {%.3f x %.3f} [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]] um"
puts $out "# edge offset_um pin layer direction, offsets from the south-west corner"
foreach edge {west east south north} {
  foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin edge offset name layer direction
    puts $out [format "%s %.3f %s %s %s" $edge [expr {double($offset) / $dbu}] $name $layer $direction]
  }
}
close $out
