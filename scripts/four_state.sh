#!/usr/bin/env bash
# Four-state Icarus simulation of calvia_ppu (tb/four_state_tb.sv)
# Usage: scripts/four_state.sh [RTL folder], by default rtl/
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
rtl_dir="$(realpath -m "${1:-$root/rtl}")"
build="$(realpath -m "${FOUR_STATE_BUILD:-$root/build/four_state}")"

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || { echo "four_state: $tool not found" >&2; exit 1; }
done

# Icarus 12 rejects the walker's functions in constant expressions
version=$(iverilog -V 2>/dev/null | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "four_state: Icarus 13 or later needed, found '$(iverilog -V 2>&1 | head -n 1)'" >&2
  exit 1
fi

# RTL in the order of design.json, taken from the chosen folder
[ -f "$root/design.json" ] || { echo "four_state: design.json missing" >&2; exit 1; }
mapfile -t names < <(python3 -c 'import json, os, sys; print("\n".join(os.path.basename(f) for f in json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
[ "${#names[@]}" -gt 0 ] || { echo "four_state: design.json lists no RTL" >&2; exit 1; }
sources=()
for name in "${names[@]}"; do
  [ -f "$rtl_dir/$name" ] || { echo "four_state: $rtl_dir/$name missing" >&2; exit 1; }
  sources+=("$rtl_dir/$name")
done
models=("$root"/tb/models/*.v)
bench="$root/tb/four_state_tb.sv"
for file in "${models[@]}" "$bench"; do
  [ -f "$file" ] || { echo "four_state: $file missing" >&2; exit 1; }
done

mkdir -p "$build"
rm -f "$build/four_state.vvp" "$build/sim.log"

# Icarus reads the SystemVerilog RTL itself. Its notes on constant selects in
# always_comb only widen the sensitivity lists, so they are kept out of the way.
if ! iverilog -g2012 -s four_state_tb -o "$build/four_state.vvp" "${models[@]}" "${sources[@]}" "$bench" \
     > "$build/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$build/compile.log" | tail -n 30
  echo "four_state: compile failed" >&2
  exit 1
fi

status=0
timeout 1200 vvp -n "$build/four_state.vvp" > "$build/sim.log" 2>&1 || status=$?
grep -v '\$finish called' "$build/sim.log" | tail -n 3
last=$(grep -v '\$finish called' "$build/sim.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$last" != "FOUR-STATE PASS" ] || grep -q 'FOUR-STATE FAIL' "$build/sim.log"; then
  echo "four_state: failed (exit $status), log in $build/sim.log" >&2
  exit 1
fi
