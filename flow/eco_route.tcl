foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $::env(ECO_ROUTE_INPUT)
foreach script $::env(ECO_ROUTE_SCRIPTS) {
  source $script
}

# Every net but the changed ones is a special net here, so the routers wire the changed nets around the
# others and move none of them. Timing plays no part in so few nets.
set block [ord::get_db_block]
set cells [llength [$block getInsts]]
global_route
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_ROUTE_DRC) -no_timing
if {[llength [$block getInsts]] != $cells} {
  error "eco route: the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}

# The held nets' shapes, drawn as special wiring, break rules that their own wiring keeps, so only
# violations that involve a changed net count here. The spliced layout is checked whole afterwards.
set file [open $::env(ECO_TOUCHED)]
set touched [split [string trim [read $file]] "\n"]
close $file
set file [open $::env(ECO_ROUTE_DRC)]
set involved 0
set held 0
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set names [lmap source $sources { regsub {^net:} $source {} }]
  if {[llength [lmap name $names { if {$name in $touched} { set name } else continue }]]} {
    incr involved
  } else {
    incr held
  }
}
close $file
puts "eco route: $involved violations on changed nets, $held among held nets alone"
if {$involved} {
  error "eco route: $involved violations on the changed nets"
}
write_def $::env(ECO_ROUTE_OUTPUT)
