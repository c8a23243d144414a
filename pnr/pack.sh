#!/usr/bin/env bash
# Pin check and nextpnr packing with the station constraints
# usage: pnr/pack.sh NETLIST LPF OUTDIR
set -euo pipefail
netlist=$1; lpf=$2; out=$3
mkdir -p "$out"

echo "pack: checking the pin plan against the device database"
"${PYTHON:-/usr/bin/python3}" pnr/check_pins.py "$lpf" rtl/top/station_top.sv

hash=$(cat "$0" "$netlist" "$lpf" | sha256sum | cut -d' ' -f1)
if [ "$(cat "$out/inputs.sha256" 2>/dev/null)" = "$hash" ]; then
  echo "pack: inputs unchanged, last pack passed"
  exit 0
fi
rm -f "$out/inputs.sha256"

echo "pack: nextpnr --pack-only"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$netlist" --lpf "$lpf" \
  --pack-only -l "$out/pack.log" > /dev/null 2>&1 || { echo "pack: nextpnr failed"; grep -E "ERROR" "$out/pack.log"; exit 1; }
grep -q "Program finished normally" "$out/pack.log" || { echo "pack: log incomplete"; exit 1; }
echo "pack: $(grep -c 'constraining clock net' "$out/pack.log") clocks constrained, $(grep -c "constrained to Bel" "$out/pack.log") pins placed"
echo "$hash" > "$out/inputs.sha256"
