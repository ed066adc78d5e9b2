#!/usr/bin/env bash
# Verilator lint of calvia_ppu with the project's simulation models
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"

command -v verilator >/dev/null || { echo "lint: verilator not found" >&2; exit 1; }
[ -f "$root/rtl/calvia_ppu.sv" ] || { echo "lint: rtl/calvia_ppu.sv missing" >&2; exit 1; }

# Scan chains are stitched in the flow, so the RTL leaves scan_in open
waivers="$(mktemp --suffix=.vlt)"
trap 'rm -f "$waivers"' EXIT
cat > "$waivers" <<'VLT'
`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*/rtl/calvia_ppu.sv" -match "*scan_in*"
VLT

verilator --lint-only -Wall \
  --top-module calvia_ppu \
  -y "$root/rtl" \
  -y "$root/tb/models" \
  "$waivers" \
  "$root/rtl/calvia_ppu.sv"

echo "lint: calvia_ppu clean"
