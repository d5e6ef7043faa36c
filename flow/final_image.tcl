foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps would cover the rows, so they are hidden with the signal wires and the fill, and the
# clock nets are drawn over the cells and memories.
set options {}
foreach {control value} {
  Nets/Power false Nets/Ground false Nets/Signal false Nets/Clock true "Instances/Physical/Fill cell" false
} {
  lappend options -display_option [list $control $value]
}
# microns per pixel
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}]
save_image -resolution $resolution {*}$options $::env(IMAGE_FILE)
