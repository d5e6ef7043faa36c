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
save_image -resolution 2.0 {*}$options $::env(IMAGE_FILE)
