#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/unit/interfaces}
seed=${SEED:-1}
threads=4

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set" >&2
  exit 2
fi
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=("library:$cells/sg13g2_udp.v" "library:$cells/sg13g2_stdcell.v")
cell_libraries=(-v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v")

chain_sources=("$here/tb_chains.sv" "$rtl/qpe_sync.sv" "$rtl/qpe_clock_gate.sv"
               "$rtl/qpe_load_chain.sv" "$rtl/qpe_result_chain.sv")
axi_sources=("$here/tb_axi_regs.sv" "$rtl/qpe_sync.sv" "$rtl/qpe_axi_slave.sv" "$rtl/qpe_regs.sv")

passed=0
failed=0
mkdir -p "$work"

record() {
  local name=$1
  local log=$2
  local status=$3
  # a run passes only on exit 0 with its own closing line and no failed check
  if [ "$status" -eq 0 ] && grep -Eq "^${name%%.*}: [0-9]+ passed, 0 failed$" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, log $log)"
    grep -E "^FAIL|passed, [0-9]+ failed" "$log" | head -20
    failed=$((failed + 1))
  fi
}

check_clean() {
  local name=$1
  local log=$2
  local status=$3
  if [ "$status" -eq 0 ] && ! grep -q "%Warning\|%Error" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, log $log)"
    grep "%Warning\|%Error" "$log" | head -20
    failed=$((failed + 1))
  fi
}

run_verilator() {
  local top=$1
  shift
  local folder=$work/verilator_$top
  rm -rf "$folder"
  mkdir -p "$folder"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module "$top" -Mdir "$folder" -j "$threads" \
    "$@" "${cell_libraries[@]}" > "$folder/build.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    "$folder/V$top" +verilator+seed+"$seed" > "$folder/run.log" 2>&1
    status=$?
  else
    cp "$folder/build.log" "$folder/run.log"
  fi
  record "$top.verilator" "$folder/run.log" "$status"
}

run_simulator() {
  local top=$1
  shift
  local folder=$work/simulator_$top
  mkdir -p "$folder"
  (cd "$folder" && "$root/tools/simulate.sh" "$top" "$seed" "$@" "${cell_models[@]}") \
    > "$folder/run.log" 2>&1
  record "$top.simulator" "$folder/run.log" $?
}

# -Wall on the interface modules, with the waivers in lint.vlt
run_lint() {
  local folder=$work/lint
  mkdir -p "$folder"
  local module
  for module in qpe_load_chain qpe_result_chain qpe_axi_slave qpe_regs; do
    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module "$module" "$here/lint.vlt" \
      "$rtl/$module.sv" "$rtl/qpe_clock_gate.sv" "${cell_libraries[@]}" > "$folder/$module.log" 2>&1
    check_clean "$module.lint" "$folder/$module.log" $?
  done
}

# both tops against the engine in rtl/, which must exist
run_elaborate() {
  local folder=$work/elaborate
  mkdir -p "$folder"
  local top
  local sources
  # packages first
  mapfile -t sources < <(ls "$rtl"/*.sv | grep "_pkg\.sv$"; ls "$rtl"/*.sv | grep -v "_pkg\.sv$")
  for top in arborg_qpe arborg_pair; do
    if [ ! -f "$rtl/qpe_core.sv" ]; then
      echo "%Error: $rtl/qpe_core.sv is missing" > "$folder/$top.log"
      check_clean "$top.elaborate" "$folder/$top.log" 1
      continue
    fi
    verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module "$top" \
      "$here/lint.vlt" "${sources[@]}" "${cell_libraries[@]}" -v "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
      -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$folder/$top.log" 2>&1
    local status=$?
    # warnings inside the engine belong to its own lint, so only errors and
    # warnings in the interface files count here
    grep -E "^%Error|^%Warning[^ ]*: [^ ]*/(arborg_qpe|arborg_pair|qpe_axi_slave|qpe_regs|qpe_load_chain|qpe_result_chain)\.sv:" \
      "$folder/$top.log" > "$folder/$top.own.log"
    check_clean "$top.elaborate" "$folder/$top.own.log" "$status"
  done
}

steps=("$@")
if [ "${#steps[@]}" -eq 0 ]; then
  steps=(all)
fi

for step in "${steps[@]}"; do
  case $step in
    lint)
      run_lint
      ;;
    verilator)
      run_verilator tb_chains "${chain_sources[@]}"
      run_verilator tb_axi_regs "${axi_sources[@]}"
      ;;
    simulator)
      run_simulator tb_chains "${chain_sources[@]}"
      run_simulator tb_axi_regs "${axi_sources[@]}"
      ;;
    elaborate)
      run_elaborate
      ;;
    all)
      run_lint
      run_verilator tb_chains "${chain_sources[@]}"
      run_verilator tb_axi_regs "${axi_sources[@]}"
      run_simulator tb_chains "${chain_sources[@]}"
      run_simulator tb_axi_regs "${axi_sources[@]}"
      ;;
    *)
      echo "usage: run.sh [lint|verilator|simulator|elaborate|all]..." >&2
      echo "RTL_DIR, WORK_DIR and SEED override the sources, scratch folder and seed" >&2
      exit 2
      ;;
  esac
done

echo "interfaces: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
