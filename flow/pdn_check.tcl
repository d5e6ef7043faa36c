# supply connectivity
set block [ord::get_db_block]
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
  check_power_grid -net $net -floorplanning
}
