#!/usr/bin/env bash
# usage: run.sh [--vectors FILE] [--expect-fail]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${DIVSQRT_BUILD:-$root/build/unit/divsqrt}
vectors=""
expect_fail=0

while [ $# -gt 0 ]; do
  case "$1" in
    --vectors) vectors=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

mkdir -p "$out"

# vectors
if [ -z "$vectors" ]; then
  vectors=$out/vectors.hex
  python3 "$here/gen_vectors.py" --out "$vectors" --seed 1
fi
count=$(grep -cv '^f' "$vectors")

sources=("$root/rtl/qpe_divsqrt.sv" "$here/tb_qpe_divsqrt.sv")
plusargs=("+vectors=$vectors" "+count=$count")

# Each simulator must end with its own closing line and no failure, so a
# crash or a run that stops early is not taken as a pass.
check_log() {
  local name=$1 status=$2 log=$3
  local closing
  closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)
  echo "$name: ${closing:-no closing line} (exit $status)"
  if [ "$status" -eq 0 ] && [ "$closing" = "$count passed, 0 failed" ]; then
    return 0
  fi
  grep -E 'MISMATCH|PROTOCOL|Error|error' "$log" | head -n 5 || true
  return 1
}

failures=0

# lint
status=0
verilator --lint-only -Wall "$root/rtl/qpe_divsqrt.sv" >"$out/lint.log" 2>&1 || status=$?
echo "lint: exit $status"
if [ "$status" -ne 0 ]; then
  head -n 5 "$out/lint.log"
  failures=$((failures + 1))
fi

# event-driven simulator
status=0
"$root/tools/simulate.sh" tb_qpe_divsqrt 1 \
  "${sources[@]}" "${plusargs[@]}" >"$out/sim.log" 2>&1 || status=$?
check_log simulator "$status" "$out/sim.log" || failures=$((failures + 1))

# verilator
status=0
verilator --binary --timing -O2 -j 4 -Wno-fatal --top-module tb_qpe_divsqrt \
  -Mdir "$out/verilator" -o tb_qpe_divsqrt "${sources[@]}" >"$out/verilator_build.log" 2>&1 || status=$?
if [ "$status" -eq 0 ]; then
  "$out/verilator/tb_qpe_divsqrt" "${plusargs[@]}" >"$out/verilator.log" 2>&1 || status=$?
else
  cp "$out/verilator_build.log" "$out/verilator.log"
fi
check_log verilator "$status" "$out/verilator.log" || failures=$((failures + 1))

# reference model against the same vectors
status=0
gcc -O2 -std=c11 -Wall -Wextra -I"$root/model" -o "$out/compare_model" \
  "$here/compare_model.c" "$root/model/fp32.c" >"$out/model.log" 2>&1 || status=$?
if [ "$status" -eq 0 ]; then
  "$out/compare_model" "$vectors" >"$out/model.log" 2>&1 || status=$?
fi
check_log model "$status" "$out/model.log" || failures=$((failures + 1))

if [ "$expect_fail" -eq 1 ]; then
  if [ "$failures" -eq 3 ]; then
    echo "run.sh: every check rejected $vectors as expected"
    exit 0
  fi
  echo "run.sh: a check accepted $vectors" >&2
  exit 1
fi
exit $((failures > 0))
