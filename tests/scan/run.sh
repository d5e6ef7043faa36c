#!/bin/sh
# scan shift simulation of a netlist: run.sh NETLIST STITCH_REPORT WORK_FOLDER
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=$(realpath -m "$1")
report=$(realpath -m "$2")
work=$(realpath -m "$3")
chains=8

fail() {
  echo "FAIL $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no stitch report $report"
lengths=$(sed -n 's/^chain \([0-9][0-9]*\) flops \([0-9][0-9]*\) .*/+length\1=\2/p' "$report")
[ "$(echo $lengths | wc -w)" -eq $chains ] || fail "the stitch report lists $(echo $lengths | wc -w) chains, not $chains"

rm -rf "$work"
mkdir -p "$work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Storage cells get a 0.1 ns clock-to-output delay in a run-time copy of the kit's models. With every
# delay at zero, a flop behind a deeper branch of the clock tree would already see its neighbour's new value.
sed 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/cells.v"
[ "$(grep -c 'buf #(0.1) (Q, int_fwire_IQ);' "$work/cells.v")" -gt 0 ] || fail "no storage cell found in the cell models"

(cd "$work" && "$root/tools/simulate.sh" tb_scan_shift 1 -nospecify "$root/tests/scan/tb_scan_shift.sv" "$netlist" \
  "library:$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "library:$work/cells.v" \
  "library:$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "library:$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" $lengths) > "$work/simulation.log" 2>&1
status=$?
grep -E "PASS chain|FAIL chain|rror" "$work/simulation.log" | head -20
passed=$(grep -c "^PASS chain" "$work/simulation.log")
[ $status -eq 0 ] || fail "simulator exit $status"
[ "$passed" -eq $chains ] || fail "$passed of $chains chains passed"
echo "scan shift: $chains chains passed"
