#!/usr/bin/env bash
# four-state event-driven simulation of a testbench
# usage: tools/simulate.sh TOP SEED FILE... [library:FILE] [define:NAME] [parameter:NAME=VALUE] [threads:N]
#   [zero-delay] [activity:FILE] [activity-scope:PATH] [activity-from:PS] [stop:PS] [+plusarg ...]
# a library file contributes only the modules that the design uses (cell models)
# zero-delay turns off the cells' specify blocks, paths and checks alike
# activity writes SAIF toggle counts of the nets in the scope (dotted path) from the given time on
# stop ends the run at that time, which counts as success unless a check failed before it
set -euo pipefail
top=$1
seed=$2
shift 2
threads=1
stop=
arguments=()
for argument in "$@"; do
  case "$argument" in
    library:*) arguments+=(-v "${argument#library:}") ;;
    define:*) arguments+=("-D${argument#define:}") ;;
    parameter:*) arguments+=("-G${argument#parameter:}") ;;
    threads:*) threads=${argument#threads:} ;;
    zero-delay) arguments+=(-nospecify) ;;
    activity:*) arguments+=(--activity "${argument#activity:}") ;;
    activity-scope:*) arguments+=(--activity-scope "${argument#activity-scope:}") ;;
    activity-from:*) arguments+=(--activity-from "${argument#activity-from:}") ;;
    stop:*) stop=${argument#stop:} ;;
    *) arguments+=("$argument") ;;
  esac
done

if [ -z "$stop" ]; then
  exec poppy sim --top "$top" --seed "$seed" --threads "$threads" --timescale 1ns/1ps "${arguments[@]}"
fi

# The simulator exits 1 when its time limit ends the run, so the status file decides: the first line gives
# how the run ended and its error count, the second the cause and the time.
status_file=$(mktemp)
trap 'rm -f "$status_file"' EXIT
set +e
poppy sim --top "$top" --seed "$seed" --threads "$threads" --timescale 1ns/1ps -timeout "$stop" \
  --status "$status_file" --status-ended "${arguments[@]}"
status=$?
set -e
read -r how errors < <(sed -n 1p "$status_file") || true
read -r cause at < <(sed -n 2p "$status_file") || true
if [ "$status" -eq 0 ]; then
  exit 0
fi
if [ "${how:-}" = stopped ] && [ "${errors:-}" = 0 ] && [ "${cause:-}" = timeout ]; then
  echo "simulation stopped at ${at} ps"
  exit 0
fi
echo "simulation failed: exit $status, status '${how:-} ${errors:-}', '${cause:-} ${at:-}'" >&2
exit 1
