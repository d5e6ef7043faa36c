foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Fill is hidden and the TopMetal2 straps are drawn over the engines, so that the pair's own cells and
# grid show at the edges.
set options {}
foreach {control value} {
  "Instances/Physical/Fill cell" false Nets/Signal true Nets/Clock true
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 2.0 {*}$options $::env(IMAGE_FILE)
