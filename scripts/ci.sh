#!/usr/bin/env bash
# every check of a landing; each step's log is kept in build/ci
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# a sign-off run passes only with its verdict line and a zero exit
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] || return 1
  tail -n 1 "$log.out" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# reference model and generated vectors
step model-primitives make model-check
step cases-up-to-date bash -c 'make cases && git diff --exit-code --stat -- tests/cases'

# unit testbenches
step unit-fma bash tests/unit/fma/run.sh
step unit-divsqrt bash tests/unit/divsqrt/run.sh
step unit-interfaces bash tests/unit/interfaces/run.sh all elaborate
step unit-core bash tests/unit/core/run.sh verilator 1
step unit-core-lanes2 bash tests/unit/core/run.sh verilator 2

# the 140 MHz macro's sources, and the testbench on its RTL at both levels
step eco-sources make eco-sources
step signoff-arborg_qpe signoff_step "$logs/signoff-arborg_qpe" signoff/arborg_qpe.toml --only lock,design,bench,mutants,coverage
step signoff-arborg_pair signoff_step "$logs/signoff-arborg_pair" signoff/arborg_pair.toml --only lock,design,bench \
  --out build/signoff/ci-pair

# the macro's flow through global placement, then equivalence
step flow make ci-flow
step equivalence make equivalence

# the 160 MHz grade: its constraints and sources, the locked testbench on its RTL, its synthesis and
# placement with the floorplan check, and its placed netlist proved against the 140 MHz macro's RTL
step grade-sdc-check bash tests/grade/run.sh sdc
step grade-sources make grade-sources grade-sdc GRADE=160
step signoff-arborg_qpe_160 signoff_step "$logs/signoff-arborg_qpe_160" signoff/arborg_qpe_160.toml \
  --only lock,design,bench --out build/signoff/ci-160
step grade-flow make ci-flow GRADE=160
step grade-function make grade-function

# the two-lane derivative: its sources, the locked testbench with coverage and mutants on its RTL, its
# synthesis and placement with the floorplan check, the spare cells' list test and the sign-off SDC check
step l2-sources make l2-sources GRADE=l2
step signoff-arborg_qpe_l2 signoff_step "$logs/signoff-arborg_qpe_l2" signoff/arborg_qpe_l2.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci-l2
step l2-flow make ci-flow GRADE=l2
step spare-list-check sh tests/spares/run.sh
step handoff-sdc-check sh tests/handoff/run.sh
step view-period-check sh tests/views/run.sh

# the grade's outline and pins against the 140 MHz macro's
step grade-pins bash tests/grade/run.sh pins build/arborg_qpe/placed.def build/arborg_qpe_160/placed.def

# constraints and taps before routing
step early-arborg_qpe signoff_step "$logs/early-arborg_qpe" signoff/arborg_qpe.toml --early build/arborg_qpe/placed.def
step early-arborg_qpe_160 signoff_step "$logs/early-arborg_qpe_160" signoff/arborg_qpe_160.toml \
  --early build/arborg_qpe_160/placed.def
step early-arborg_qpe_l2 signoff_step "$logs/early-arborg_qpe_l2" signoff/arborg_qpe_l2.toml \
  --early build/arborg_qpe_l2/placed.def
step netlist-arborg_pair make pair-synth
step early-arborg_pair signoff_step "$logs/early-arborg_pair" signoff/arborg_pair.toml --early build/arborg_pair/synth.v
step netlist-arborg_pair_l2 make pair-synth GRADE=l2
step early-arborg_pair_l2 signoff_step "$logs/early-arborg_pair_l2" signoff/arborg_pair_l2.toml \
  --early build/arborg_pair_l2/synth.v

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
