#!/usr/bin/env bash
set -euo pipefail

files=$1
top=$2
shift 2

# SIM_START_SEED draws the start state of the modules in SIM_START_MODULES and the instances in
# SIM_START_SCOPES, which then run in two states; the rest of the design still starts unknown.
start=()
if [ -n "${SIM_START_SEED:-}" ]; then
  if ! [[ $SIM_START_SEED =~ ^[0-9]+$ ]] || [ -z "${SIM_START_MODULES:-}${SIM_START_SCOPES:-}" ]; then
    echo "sim_four_state: a start seed needs a number and SIM_START_MODULES or SIM_START_SCOPES"
    exit 1
  fi
  start=(--two-state="random:$SIM_START_SEED")
  for module in ${SIM_START_MODULES:-}; do
    start+=(--two-state-module "$module")
  done
  for scope in ${SIM_START_SCOPES:-}; do
    start+=(--two-state-scope "$scope")
  done
  echo "sim_start: ${SIM_START_MODULES:-} ${SIM_START_SCOPES:-} start from seed $SIM_START_SEED"
fi

exec poppy sim -f "$files" --top "$top" "${start[@]}" "$@"
