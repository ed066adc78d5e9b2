#!/usr/bin/env bash
# Build the Calvia-PPU testbench with Verilator and run every run
set -euo pipefail
cd "$(dirname "$0")/.."

build=$(realpath -m "${BENCH_BUILD:-build/bench}")
run_dir=${BENCH_RUN_DIR:-$PWD}
threads=${BENCH_THREADS:-4}
period_ns=${BENCH_PERIOD_NS:-1.0}
mkdir -p "$build"

# RTL from the design description when there is one, else every file in rtl/
design=$(ls design.json 2>/dev/null || true)
if [ -n "$design" ]; then
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
else
  rtl=(rtl/*.sv)
fi
bench=(tb/calvia_ppu_tb_pkg.sv tb/calvia_ppu_tb.sv)
models=()
for model in tb/models/*.v; do
  case " ${rtl[*]} " in
    *" $model "*) ;;
    *) models+=("$model") ;;
  esac
done

runs=(
  "+test=workload"
  "+test=cost_loop"
  "+test=stalls +seed=3"
  "+test=stalls +seed=4 +case=prune"
  "+test=prune"
  "+test=classes"
  "+test=registers"
  "+test=errors"
  "+test=reset_traffic +seed=1"
  "+test=reset_traffic +seed=2"
  "+test=reset_transfer"
  "+test=reset_wait"
)

# the design description should list the same runs
if [ -n "$design" ]; then
  listed=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1])).get("bench", {}).get("plusargs", [])))' "$design")
  if [ "$listed" != "$(printf '%s\n' "${runs[@]}")" ]; then
    echo "note: the bench plusargs in $design differ from the runs of this script"
  fi
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --top-module calvia_ppu_tb -Irtl --Mdir "$build/obj" -o calvia_ppu_tb \
  "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1 \
  || { tail -n 40 "$build/build.log"; echo "bench build failed"; exit 1; }

failures=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  (cd "$run_dir" && timeout 300 "$build/obj/calvia_ppu_tb" $run +period_ns="$period_ns") > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    printf 'PASS  %-28s %6.1f s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    printf 'FAIL  %-28s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 'BENCH FAIL\|%Error' "$log" || echo "exit $status: $last")"
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "$failures of ${#runs[@]} runs failed"
  exit 1
fi
echo "all ${#runs[@]} runs passed"
