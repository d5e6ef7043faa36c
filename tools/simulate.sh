#!/usr/bin/env bash
# four-state event-driven simulation of a testbench
# usage: tools/simulate.sh TOP SEED FILE... [library:FILE] [define:NAME] [parameter:NAME=VALUE] [+plusarg ...]
# a library file contributes only the modules that the design uses (cell models)
set -euo pipefail
top=$1
seed=$2
shift 2
arguments=()
for argument in "$@"; do
  case "$argument" in
    library:*) arguments+=(-v "${argument#library:}") ;;
    define:*) arguments+=("-D${argument#define:}") ;;
    parameter:*) arguments+=("-G${argument#parameter:}") ;;
    *) arguments+=("$argument") ;;
  esac
done
exec poppy sim --top "$top" --seed "$seed" --threads 1 --timescale 1ns/1ps "${arguments[@]}"
