#!/bin/sh
# scripts/check_view_period.py passes a view whose clocks' minimum periods lie within the constraints'
# periods, and fails one whose clk arc is longer, one without an aclk arc and one in another time unit
set -u
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
printf '%s\n' "create_clock -name clk -period 6.25 [get_ports clk]" \
  "create_clock -name aclk -period 12.5 [get_ports aclk]" > "$work/func.sdc"

# a view with a minimum_period arc on each clock pin given as NAME=VALUE, in the time unit given first
view() {
  file=$1 unit=$2
  shift 2
  {
    echo "library (engine) {"
    echo "  time_unit : \"$unit\" ;"
    echo "  cell (arborg_qpe) {"
    for arc in "$@"; do
      echo "    pin (${arc%%=*}) {"
      echo "      direction : input ;"
      echo "      clock : true ;"
      echo "      timing () {"
      echo "        related_pin : \"${arc%%=*}\" ;"
      echo "        timing_type : minimum_period ;"
      echo "        rise_constraint (scalar) { values (\"${arc#*=}\") ; }"
      echo "        fall_constraint (scalar) { values (\"${arc#*=}\") ; }"
      echo "      }"
      echo "    }"
    done
    echo "  }"
    echo "}"
  } > "$work/$file"
}

failed=0
expect() {
  name=$1 want=$2 text=$3
  out=$(python3 "$here/../../scripts/check_view_period.py" --sdc "$work/func.sdc" "$work/$name.lib" 2>&1)
  status=$?
  if [ $status -eq "$want" ] && printf '%s\n' "$out" | grep -q -- "$text"; then
    echo "ok   $name: exit $status, \"$text\""
  else
    echo "FAIL $name: exit $status, \"$text\" not found"
    printf '%s\n' "$out" | tail -n 4 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

view within.lib 1ns clk=6.25 aclk=5.4
expect within 0 "view periods: PASS"
view over.lib 1ns clk=6.25159 aclk=5.4
expect over 1 "clock clk: minimum period 6.25159 ns against the period 6.25 ns (-0.00159 ns): FAIL"
view no_aclk.lib 1ns clk=6.1
expect no_aclk 1 "clock aclk: no minimum_period arc: FAIL"
view picoseconds.lib 1ps clk=6100 aclk=5400
expect picoseconds 1 "time unit 1ps, not 1ns"

if [ $failed -ne 0 ]; then
  echo "view periods: $failed checks failed"
  exit 1
fi
echo "view periods: all checks passed"
