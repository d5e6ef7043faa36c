foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the DEF holds only the ECO's nets, drawn over the cells without fill and supplies
set options {}
foreach {control value} {
  Nets/Power false Nets/Ground false Nets/Signal true Nets/Clock false "Instances/Physical/Fill cell" false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.8 -area $::env(IMAGE_AREA) {*}$options $::env(IMAGE_FILE)
