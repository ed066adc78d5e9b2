#!/usr/bin/env bash
# Runs one OpenROAD stage or script: run_stage.sh STAGE, where STAGE is a
# name under flow/ or a path to a Tcl file
set -euo pipefail

stage=$1
export PROJECT_ROOT=${PROJECT_ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
export BUILD_DIR=${BUILD_DIR:-$PROJECT_ROOT/build/calvia_ppu}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export NETLIST=${NETLIST:-$BUILD_DIR/synth.v}
threads=${THREADS:-8}
limit=${STAGE_TIMEOUT:-7200}

mkdir -p "$BUILD_DIR/logs" "$BUILD_DIR/reports"
script=$PROJECT_ROOT/flow/$stage.tcl
if [[ $stage == *.tcl ]]; then
  script=$stage
fi
name=${LOG_NAME:-$(basename "$script" .tcl)}
log=$BUILD_DIR/logs/$name.log
echo "stage $name: log in $log"
timeout "$limit" openroad -no_init -no_splash -threads "$threads" -exit \
  "$script" > "$log" 2>&1 || {
  status=$?
  tail -n 30 "$log"
  echo "stage $name failed with status $status"
  exit "$status"
}
grep -E '^\[(ERROR|WARNING) ' "$log" | sort | uniq -c | sort -rn | head -n 20 || true
