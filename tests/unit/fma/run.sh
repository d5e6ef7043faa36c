#!/usr/bin/env bash
# usage: tests/unit/fma/run.sh [seed [vector file]]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit/fma
seed=${1:-1}
vectors=${2:-$out/vectors.hex}
mkdir -p "$out"

if [ $# -lt 2 ]; then
  python3 "$here/gen_vectors.py" --out "$vectors" --seed "$seed"
fi
vectors=$(cd "$(dirname "$vectors")" && pwd)/$(basename "$vectors")
count=$(wc -l < "$vectors")
sources=("$root/rtl/qpe_fma_lane.sv" "$here/tb_qpe_fma_lane.sv")

# the bench must report every vector as passed, not only exit cleanly
check_log() {
  if ! grep -qx "$count passed, 0 failed" "$1"; then
    echo "fma lane: $1 does not report $count passed, 0 failed" >&2
    exit 1
  fi
}

verilator --lint-only -Wall "$root/rtl/qpe_fma_lane.sv"

(cd "$out" && "$root/tools/simulate.sh" tb_qpe_fma_lane "$seed" "${sources[@]}" \
  +vectors="$vectors" +seed="$seed") | tee "$out/simulator.log"
check_log "$out/simulator.log"

verilator --binary --timing -j 4 --top-module tb_qpe_fma_lane -Mdir "$out/verilator" -o tb "${sources[@]}" > "$out/verilator_build.log"
"$out/verilator/tb" +vectors="$vectors" +seed="$seed" | tee "$out/verilator.log"
check_log "$out/verilator.log"

gcc -O2 -std=c11 -Wall -Wextra -I"$root/model" -o "$out/compare_model" "$here/compare_model.c" "$root/model/fp32.c"
"$out/compare_model" "$vectors" | tee "$out/compare_model.log"
