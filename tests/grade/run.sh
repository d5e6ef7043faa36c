#!/usr/bin/env bash
# Checks of the grade's own scripts, each seen to fail on a bad input as well as to pass on a good one.
#   tests/grade/run.sh sdc              the grade's constraints from the 140 MHz ones
#   tests/grade/run.sh pins REF LAYOUT  the grade's outline and pins against the 140 MHz macro's
set -uo pipefail
cd "$(dirname "$0")/../.."
work=build/tests/grade
mkdir -p "$work"
status=0

expect() {
  local want=$1 what=$2
  shift 2
  "$@" > "$work/last.log" 2>&1
  local got=$?
  if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
    echo "ok: $what ($want)"
  else
    echo "MISS: $what: expected $want, exit $got"
    cat "$work/last.log"
    status=1
  fi
}

sdc() {
  local source=constraints/arborg_qpe.func.sdc
  local args=(--clk 6.25 --aclk 12.5 --source-clk 7.142 --source-aclk 14.284 --grade test)
  expect pass "the 140 MHz constraints" python3 scripts/grade_sdc.py --source $source --output "$work/good.sdc" "${args[@]}"
  # only the two periods and the reset bound differ, and the rest is the source's line for line
  if [ "$(diff $source "$work/good.sdc" | grep -c '^>')" -ne 5 ] || ! grep -q '^create_clock -name clk -period 6.25 ' "$work/good.sdc"; then
    echo "MISS: the written constraints differ from the source in more than the header and three lines"
    status=1
  else
    echo "ok: three lines and the header differ"
  fi
  sed 's/-period 14.284/-period 14.0/' $source > "$work/other_period.sdc"
  expect fail "an aclk period that is not the source's" \
    python3 scripts/grade_sdc.py --source "$work/other_period.sdc" --output "$work/x.sdc" "${args[@]}"
  { cat $source; echo "set_max_delay 7.142 -to [get_ports irq]"; } > "$work/extra_period.sdc"
  expect fail "a period on a line that the script does not know" \
    python3 scripts/grade_sdc.py --source "$work/extra_period.sdc" --output "$work/x.sdc" "${args[@]}"
  grep -v '^set_max_delay -ignore_clock_latency' $source > "$work/no_bound.sdc"
  expect fail "a source without the reset bound" \
    python3 scripts/grade_sdc.py --source "$work/no_bound.sdc" --output "$work/x.sdc" "${args[@]}"
}

pins() {
  local reference=$1 layout=$2
  expect pass "outline and pins of $layout" python3 scripts/compare_pins.py --reference "$reference" --layout "$layout"
  cat "$work/last.log"
  # one pin moved by one track
  awk 'done != 1 && /^ *- load_in_data\[0\] / { inpin = 1 } inpin && /PLACED|FIXED/ && done != 1 {
         sub(/\( [0-9]+ /, "( 480 "); done = 1 } { print }' "$layout" > "$work/moved_pin.def"
  expect fail "a layout with one pin moved" python3 scripts/compare_pins.py --reference "$reference" --layout "$work/moved_pin.def"
  sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 1271520 1908900 ) ;/' "$layout" > "$work/wider.def"
  expect fail "a layout with a larger outline" python3 scripts/compare_pins.py --reference "$reference" --layout "$work/wider.def"
}

case ${1:-} in
  sdc) sdc ;;
  pins) pins "$2" "$3" ;;
  *) echo "usage: tests/grade/run.sh sdc | pins REFERENCE LAYOUT"; exit 2 ;;
esac
exit $status
