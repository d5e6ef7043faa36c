#!/usr/bin/env bash
# four-state reset check of a laid-out netlist: scripts/reset_check.sh [NETLIST]
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/arborg_qpe/placed.v}
out=${RESET_CHECK_DIR:-build/checks/reset}
limit_s=${RESET_CHECK_TIMEOUT_S:-600}
bench=tests/netlist/arborg_qpe_reset_tb.sv

fail() {
  echo "reset check: FAIL: $*"
  exit 1
}

# inputs
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v")
for file in "$netlist" "$bench" "${models[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
grep -q "^module arborg_qpe " "$netlist" || fail "$netlist holds no module arborg_qpe"

mkdir -p "$out"
log=$out/reset_check.log
libraries=()
for model in "${models[@]}"; do
  libraries+=("library:$model")
done

# simulation
echo "reset check of $netlist"
start=$SECONDS
timeout "$limit_s" tools/simulate.sh arborg_qpe_reset_tb 1 define:FUNCTIONAL zero-delay threads:4 \
  "${libraries[@]}" "$bench" "$netlist" > "$log" 2>&1
status=$?
echo "simulation: exit $status after $((SECONDS - start)) s, log $log"
grep -E "^reset check:|^RESET CHECK|^ERROR|^simulation" "$log" | head -n 30

# verdict
[ "$status" -ne 124 ] || fail "simulation timed out after $limit_s s"
[ "$status" -eq 0 ] || fail "simulation exit $status"
grep -q "^reset check: [0-9]* core cycles and [0-9]* AXI4-Lite cycles checked, 0 with an unknown output$" "$log" \
  || fail "no clean summary line in $log"
[ "$(grep -v '^$' "$log" | tail -n 1)" = "RESET CHECK PASS" ] || fail "the last line of $log is not RESET CHECK PASS"
echo "reset check: PASS"
