# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# There is no ring, so that instances abut. The TopMetal1 straps run over the whole core and are the
# macro's supply pins, where the chip's TopMetal2 straps will land.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memory grid
# Metal5 straps cross the memories' upright Metal4 supply pins and meet the TopMetal1 straps above. They
# span the supply pins alone, so that they stop short of the east edge and make no pin there.
set srams [lsort -unique [lmap cell [get_cells -hierarchical -filter "ref_name == $::env(SRAM_NAME)"] {
  get_property $cell ref_name
}]]
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -grid_over_pg_pins -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
