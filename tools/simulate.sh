#!/usr/bin/env bash
# four-state event-driven simulation of a testbench
# usage: tools/simulate.sh TOP SEED FILE... [+plusarg ...]
set -euo pipefail
top=$1
seed=$2
shift 2
exec poppy sim --top "$top" --seed "$seed" --threads 1 "$@"
