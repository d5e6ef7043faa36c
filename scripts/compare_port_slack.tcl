# usage: tclsh compare_port_slack.tcl CORNER FLAT_TABLE MODEL_TABLE LIMIT_NS

lassign $argv corner flat_file model_file limit
if {[llength $argv] != 4 || ![string is double -strict $limit]} {
  puts stderr "usage: compare_port_slack.tcl CORNER FLAT_TABLE MODEL_TABLE LIMIT_NS"
  exit 2
}

proc read_table {file} {
  if {![file readable $file]} {
    puts "$file: missing"
    exit 1
  }
  set channel [open $file]
  set rows [dict create]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^(\S+) (input|output) (max|min) (none|-?[0-9]+\.[0-9]+)$} $line -> port direction side slack]} {
      puts "$file:$number: unreadable line '$line'"
      exit 1
    }
    dict set rows "$port $direction $side" $slack
  }
  close $channel
  if {![dict size $rows]} {
    puts "$file: empty"
    exit 1
  }
  return $rows
}

set flat [read_table $flat_file]
set model [read_table $model_file]
puts "$corner: read $flat_file ([dict size $flat] rows) and $model_file ([dict size $model] rows)"

set faults {}
set untimed {}
set differences {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
  if {![dict exists $flat $key] || ![dict exists $model $key]} {
    lappend faults "$key: only in one table"
    continue
  }
  set flat_slack [dict get $flat $key]
  set model_slack [dict get $model $key]
  if {$flat_slack eq "none" && $model_slack eq "none"} {
    lappend untimed $key
  } elseif {$flat_slack eq "none" || $model_slack eq "none"} {
    lappend faults "$key: flat $flat_slack, model $model_slack"
  } else {
    lappend differences [list [expr {abs($model_slack - $flat_slack)}] $key $flat_slack $model_slack]
  }
}

set differences [lsort -real -decreasing -index 0 $differences]
puts "$corner: [llength $differences] port checks compared, [llength $untimed] untimed in both"
if {[llength $untimed]} {
  puts "  untimed: [join [lsort -unique [lmap key $untimed { lindex $key 0 }]] { }]"
}
foreach row [lrange $differences 0 4] {
  lassign $row difference key flat_slack model_slack
  puts [format "  %-32s flat %8.4f model %8.4f difference %.4f ns" $key $flat_slack $model_slack $difference]
}
foreach fault $faults {
  puts "  $fault"
}

if {![llength $differences]} {
  puts "$corner: FAIL, nothing compared"
  exit 1
}
set worst [lindex $differences 0 0]
if {[llength $faults] || $worst > $limit} {
  puts [format "%s: FAIL, worst difference %.4f ns against %.3f ns, %d checks timed on one side only" \
    $corner $worst $limit [llength $faults]]
  exit 1
}
puts [format "%s: PASS, worst difference %.4f ns against %.3f ns" $corner $worst $limit]
