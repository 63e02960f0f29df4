#!/usr/bin/env bash
set -euo pipefail

# gate-level run of FILELIST TOP [PLUSARGS...], with the cell models' specify blocks left out
files=$1
top=$2
shift 2

# SIM_BUILD_THREADS caps the threads of the build
build=()
if [ -n "${SIM_BUILD_THREADS:-}" ]; then
  build=(--build-threads "$SIM_BUILD_THREADS")
fi
exec poppy sim -f "$files" --top "$top" -nospecify --threads "${SIM_THREADS:-4}" "${build[@]}" "$@"
