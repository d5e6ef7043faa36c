read_db $::env(NETLIST_ODB)

# Cells with supply pins alone (fill and decap) are left out. The antenna diodes stay, because the
# extraction holds their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {^(POWER|GROUND)$}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: left out [join [lsort $physical] { }]"

write_verilog -remove_cells $physical $::env(NETLIST_PLAIN)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST_SUPPLY)
