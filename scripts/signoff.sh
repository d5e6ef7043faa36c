#!/usr/bin/env bash
# every product of a release from the sources to GDS, then the sign-off command and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff-run
mkdir -p "$logs"

# Release 1.6 is the 140 MHz macro, the 160 MHz grade and the two-lane derivative, PRODUCTS="140 160 l2".
# Each product runs its own sequence of steps, and the products run side by side. Earlier releases build
# from their tags.
export RELEASE=${RELEASE:-1.6}
if [ "$RELEASE" != 1.6 ]; then
  echo "this commit builds release 1.6; release $RELEASE builds from its tag v$RELEASE"
  exit 1
fi
products=${PRODUCTS:-140 160 l2}
echo "release $RELEASE, products: $products"

# One product's steps. Each step's log is build/signoff-run/[160-]NAME.log, and the product's tally goes
# to build/signoff-run/PRODUCT.tally.
run_product() {
  local grade=$1
  local prefix=""
  local passed=0
  local failed=0
  local failures=()
  local qpe qpe_config pair_config
  [ "$grade" != 140 ] && prefix="$grade-"

  step() {
    local name=$prefix$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
      passed=$((passed + 1))
      echo "PASS $name ($((SECONDS - start)) s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL $name ($((SECONDS - start)) s)"
      tail -n 25 "$logs/$name.log" | sed "s/^/    $prefix/"
    fi
  }

  # the verdict line decides, and OPEN counts as a pass only because its misses stand in signoff/pending
  # SIGNOFF_RECORD=1 renews runs/signoff.csv from this run, after a change that moves the main figures.
  # A step that runs beside the ones that follow it, such as the strict antenna deck, which reads a
  # stream for a quarter of an hour on one core; its result is counted once the sequence has ended.
  local background=()
  background_step() {
    local name=$prefix$1
    shift
    (
      start=$SECONDS
      if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)" > "$logs/$name.result"
      else
        { echo "FAIL $name ($((SECONDS - start)) s)"; tail -n 25 "$logs/$name.log" | sed "s/^/    $prefix/"; } \
          > "$logs/$name.result"
      fi
    ) &
    background+=("$name")
  }

  signoff_step() {
    signoff run "$@" ${SIGNOFF_RECORD:+--record} ${signoff_cores:+-j $signoff_cores}
    local status=$?
    [ $status -eq 0 ] || return 1
  }

  mk() {
    make GRADE="$grade" "$@"
  }

  case $grade in
    140)
      qpe=build/arborg_qpe
      qpe_config=signoff/arborg_qpe.toml
      pair_config=signoff/arborg_pair.toml
      ;;
    l2)
      qpe=build/arborg_qpe_l2
      qpe_config=signoff/arborg_qpe_l2.toml
      pair_config=signoff/arborg_pair_l2.toml
      ;;
    160)
      qpe=build/arborg_qpe_160
      qpe_config=signoff/arborg_qpe_160.toml
      pair_config=signoff/arborg_pair_160.toml
      ;;
    *)
      echo "no product $grade in release 1.6"
      return 1
      ;;
  esac
  local qpe_name pair_name
  qpe_name=$(basename "$qpe_config" .toml)
  pair_name=$(basename "$pair_config" .toml)

  if [ "$grade" = 140 ]; then
    # the macro to GDS from its own synthesis, its final netlist proved against its RTL
    step layout mk final
    step final-equivalence mk final-equivalence
  elif [ "$grade" = 160 ]; then
    # the grade to GDS from its own synthesis, its final netlist proved against its RTL, and the copy of it
    # that that proof holds equal to it against the 140 MHz macro's RTL
    step layout mk final
    step final-equivalence mk final-equivalence
    step function mk grade-function GRADE_FUNCTION_NETLIST=build/arborg_qpe_160/final_equivalence/prepared.v
  else
    # the derivative to GDS from its own synthesis, its final netlist, spare cells in, proved against its
    # RTL, and its spare cells listed and checked
    step layout mk final
    step final-equivalence mk final-equivalence
    step spare-cells mk spare-cells
  fi
  # the stream by the kit's antenna deck made stricter, as a chip top sees the nets at the macro's edge
  background_step antenna-strict mk antenna-strict
  # a diode beside each end of every net that crosses the macro's edge or a memory's
  step antenna-diodes mk antenna-diodes
  step views mk views

  # sign-off of the macro, its hand-off package, then its own checks
  step "signoff-$qpe_name" signoff_step "$qpe_config"
  step handoff mk handoff
  step floorplan-check mk check-floorplan
  step clock-report mk clock-report
  step ir-sources mk ir-sources
  step scan-shift mk scan-sim
  step reset-check mk reset-check CHECK_NETLIST="$qpe/final.v"
  step power-ratio mk power-ratio CHECK_NETLIST="$qpe/final.v" CHECK_SPEF="$qpe/final_report.spef"
  step liberty-against-sta mk check-views
  if [ "$grade" = l2 ]; then
    step memory-paths mk memory-paths
  fi

  # arborg_pair to GDS from the package, its sign-off, flat timing and chain timing by the models
  step pair-layout mk pair-layout
  background_step pair-antenna-strict mk pair-antenna-strict
  step pair-antenna-diodes mk pair-antenna-diodes
  step "signoff-$pair_name" signoff_step "$pair_config"
  step pair-flat-timing mk pair-timing
  step pair-chain-timing mk pair-chain-timing

  # every exit criterion, from the reports above
  step exit-criteria mk exit-criteria

  # the steps that ran beside the others
  wait
  local name
  for name in "${background[@]}"; do
    if [ ! -f "$logs/$name.result" ]; then
      echo "FAIL $name (no result)"
      failed=$((failed + 1))
      failures+=("$name")
    elif head -n 1 "$logs/$name.result" | grep -q "^PASS "; then
      cat "$logs/$name.result"
      passed=$((passed + 1))
    else
      cat "$logs/$name.result"
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done

  if [ $failed -gt 0 ]; then
    echo "$grade: failed steps: ${failures[*]}"
  fi
  echo "$grade: $passed passed, $failed failed"
  echo "$passed $failed" > "$logs/$grade.tally"
}

# Products side by side share the 15 cores: each sign-off run takes 7 of them when two run, 5 when three.
signoff_cores=""
case $(echo $products | wc -w) in
  2) signoff_cores=7 ;;
  3) signoff_cores=5 ;;
esac

rm -f "$logs"/*.tally "$logs"/*.result
for grade in $products; do
  run_product "$grade" &
done
wait

# where both grades are built, their chain timing when they abut in one row
total_failed=0
total_passed=0
if [[ " $products " == *" 140 "* ]] && [[ " $products " == *" 160 "* ]]; then
  start=$SECONDS
  if make mixed-chain-timing > "$logs/mixed-chain-timing.log" 2>&1; then
    total_passed=1
    echo "PASS mixed-chain-timing ($((SECONDS - start)) s)"
  else
    total_failed=1
    echo "FAIL mixed-chain-timing ($((SECONDS - start)) s)"
    tail -n 25 "$logs/mixed-chain-timing.log" | sed 's/^/    /'
  fi
fi

for grade in $products; do
  if [ ! -f "$logs/$grade.tally" ]; then
    echo "$grade: no tally, the sequence did not end"
    total_failed=$((total_failed + 1))
    continue
  fi
  read -r passed failed < "$logs/$grade.tally"
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
done
echo "$total_passed passed, $total_failed failed"
[ $total_failed -eq 0 ]
