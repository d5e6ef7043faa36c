#!/usr/bin/env bash
# every level from the sources to GDS, then the sign-off command and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff-run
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

# the verdict line decides, and OPEN counts as a pass only because its misses stand in signoff/pending
# SIGNOFF_RECORD=1 renews runs/signoff.csv from this run, after a change that moves the main figures.
signoff_step() {
  signoff run "$@" ${SIGNOFF_RECORD:+--record}
  local status=$?
  [ $status -eq 0 ] || return 1
}

# Release 1.1 is the release 1.0 database with the engine-ID ECO; RELEASE=1.0 signs off that database alone.
export RELEASE=${RELEASE:-1.1}
case $RELEASE in
  1.0)
    qpe=build/arborg_qpe
    qpe_name=arborg_qpe
    qpe_config=signoff/arborg_qpe.toml
    pair_name=arborg_pair
    pair_config=signoff/arborg_pair.toml
    ;;
  1.1)
    qpe=build/arborg_qpe_eco
    qpe_name=arborg_qpe-eco
    qpe_config=signoff/arborg_qpe_eco.toml
    pair_name=arborg_pair-eco
    pair_config=signoff/arborg_pair_eco.toml
    ;;
  *)
    echo "RELEASE is 1.0 or 1.1, not $RELEASE"
    exit 1
    ;;
esac
echo "release $RELEASE"

# arborg_qpe to GDS: the release 1.0 database, then for 1.1 the ECO on it and its proof against the patched RTL
step layout make final
if [ "$RELEASE" = 1.1 ]; then
  step release-1.0-database make eco-start-check
  step eco make eco-layout build/arborg_qpe_eco/final.gds eco-synth
  step eco-equivalence make eco-equivalence
fi
step views make views

# sign-off of the macro, its hand-off package, then its own checks
step signoff-$qpe_name signoff_step $qpe_config
step handoff make handoff
step floorplan-check make check-floorplan
step clock-report make clock-report
step ir-sources make ir-sources
step scan-shift make scan-sim
step reset-check make reset-check CHECK_NETLIST=$qpe/final.v
step power-ratio make power-ratio CHECK_NETLIST=$qpe/final.v CHECK_SPEF=$qpe/final_report.spef
step liberty-against-sta make check-views
if [ "$RELEASE" = 1.1 ]; then
  step view-diff make view-diff
fi

# arborg_pair to GDS from the package, its sign-off, flat timing and chain timing by the models
step pair-layout make pair-layout
step signoff-$pair_name signoff_step $pair_config
step pair-flat-timing make pair-timing
step pair-chain-timing make pair-chain-timing

# every exit criterion, from the reports above
step exit-criteria make exit-criteria

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
