#!/bin/sh
# scripts/check_handoff_sdc.py refuses a packaged SDC that calls the sign-off helper or sources its file,
# wherever that is installed
set -u
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for name in netlist.v report.json slow.lib slow.spef; do
  echo "placeholder" > "$work/$name"
done

failed=0
check() {
  name=$1 text=$2
  shift 2
  printf '%s\n' "$@" > "$work/$name.sdc"
  out=$(python3 "$here/../../scripts/check_handoff_sdc.py" --sdc "$work/$name.sdc" --mode func --top arborg_qpe \
    --netlist "$work/netlist.v" --report "$work/report.json" --corner slow=slow_1p08V_125C \
    --lib "slow=$work/slow.lib" --spef "slow=$work/slow.spef" --tolerance-ns 0.005 --log "$work/$name.log" 2>&1)
  status=$?
  if [ $status -ne 0 ] && printf '%s\n' "$out" | grep -q -- "$text"; then
    echo "ok   $name: exit $status, \"$text\""
  else
    echo "FAIL $name: exit $status, \"$text\" not found"
    printf '%s\n' "$out" | tail -n 4 | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}

check helper_call "names the sign-off helper" \
  "create_clock -name clk -period 7.142 [get_ports clk]" \
  "set_input_delay 2.5 -clock clk -reference_pin [at_mean_arrival clk] [get_ports load_in_valid]"
check helper_namespace "names the sign-off helper" \
  "set_output_delay 2.5 -clock clk -reference_pin [clock_arrival::mean clk] [get_ports load_out_valid]"
check helper_source "a source line" \
  "source $work/signoff/sdc.tcl" \
  "create_clock -name clk -period 7.142 [get_ports clk]"

if [ $failed -ne 0 ]; then
  echo "handoff sdc: $failed checks failed"
  exit 1
fi
echo "handoff sdc: all checks passed"
