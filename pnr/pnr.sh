#!/usr/bin/env bash
# Full place and route of the release seed and three others
# usage: pnr/pnr.sh NETLIST LPF OUTDIR
#
# The seeds routed are the ones named in pnr/seeds.txt, the release seed
# first, so a clean checkout routes the release run again; PNR_SEEDS names
# others for a trial. Each seed is placed and routed in one run, one core
# each, side by side.
#
# PNR_SCREEN=1 first places PNR_SCREEN_SEEDS (1 to 16) without routing and
# routes the PNR_ROUTE (4) with the least wire after annealing instead. That
# ranking picked the wrong seeds for timing on attempt 12 (runs/pnr-full.md),
# so it is a trial only.
set -euo pipefail
netlist=$1; lpf=$2; out=$3
mkdir -p "$out"

seeds=${PNR_SEEDS:-$(grep -v '^#' pnr/seeds.txt | tr '\n' ' ')}
[ -n "${seeds// /}" ] || { echo "pnr: no seeds named in pnr/seeds.txt"; exit 1; }
screen=${PNR_SCREEN:-0}
screen_seeds=${PNR_SCREEN_SEEDS:-$(seq -s ' ' 1 16)}
count=${PNR_ROUTE:-4}
jobs=${PNR_JOBS:-$(nproc)}
# Place without regions unless PNR_FLOORPLAN names a file of them (pnr/floorplan.py for
# the bands and strips). With those regions no seed of attempts 14 to 16 finished routing,
# at a tenth to a third of the free placement's rate (runs/pnr-full.md). A run with regions
# refuses an overfull region and writes the fill of every region to floorplan.md.
floorplan=${PNR_FLOORPLAN-}
regions=()
[ -n "$floorplan" ] && regions=(--pre-place "$floorplan")
export FLOORPLAN_REPORT=$out/floorplan.md
# Placement is driven by wire length alone unless PNR_TMDRIV=1 (see place_seed).
tmdriv=(--no-tmdriv)
[ "${PNR_TMDRIV:-0}" = 1 ] && tmdriv=()
# PNR_ROUTER picks nextpnr's router (router1 by default, or router2, which
# negotiates congestion over the whole design at once and can use
# PNR_THREADS threads per seed)
router=${PNR_ROUTER:-router1}
threads=${PNR_THREADS:-1}
hash=$( (cat "$0" pnr/summary.py pnr/screen.py pnr/crossings.txt $floorplan "$netlist" "$lpf"; \
  echo "$seeds $screen $screen_seeds $count $router $threads ${tmdriv[*]}") | sha256sum | cut -d' ' -f1)
if [ "$(cat "$out/inputs.sha256" 2>/dev/null)" = "$hash" ]; then
  echo "pnr: inputs unchanged, see $out/summary.md"
  exit 0
fi
rm -f "$out/inputs.sha256"
python=${PYTHON:-/usr/bin/python3}

# Place one seed without routing. Placement is driven by wire length alone
# (--no-tmdriv) by default: at 84% fill the timing-driven placement left the
# router too congested to finish (runs/pnr-full.md, attempts 2 and 3).
# PNR_TMDRIV=1 compares it again on the same netlist and seeds. Every clock
# is still constrained and timed. A placement that runs past PLACE_SECONDS
# (an hour by default) has no result.
place_seed() {
  local seed=$1
  echo "pnr: placing seed $seed"
  timeout "${PLACE_SECONDS:-3600}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static "${tmdriv[@]}" \
    --seed "$seed" --threads "$threads" --no-route --json "$netlist" --lpf "$lpf" "${regions[@]}" \
    -l "$out/place-$seed.log" > "$out/place-console-$seed.txt" 2>&1 || true
}

# Place and route one seed, keeping its log, report (with the routed delay of
# every net) and run time even when timing fails. A run that reads the placed
# netlist (--no-pack --no-place) loses the LPF's clock targets and times every
# clock at 12 MHz, so the seed is placed and routed in one run. A run past
# PNR_SECONDS (six hours by default) is stopped and has no result.
route_seed() {
  local seed=$1
  local start; start=$(date +%s)
  echo "pnr: placing and routing seed $seed"
  timeout "${PNR_SECONDS:-21600}" nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static "${tmdriv[@]}" \
    --seed "$seed" --router "$router" --threads "$threads" --json "$netlist" --lpf "$lpf" "${regions[@]}" \
    --report "$out/report-$seed.json" --detailed-timing-report --write "$out/routed-$seed.json" -l "$out/nextpnr-$seed.log" \
    > "$out/console-$seed.txt" 2>&1 || true
  echo $(( $(date +%s) - start )) > "$out/seconds-$seed"
  echo "pnr: seed $seed finished in $(cat "$out/seconds-$seed") s"
}

rm -f "$out"/place-*.log "$out"/nextpnr-*.log "$out"/screen.md "$out"/seconds-* "$out"/routed-*.json "$out"/floorplan.md
chosen=$seeds
if [ "$screen" = 1 ]; then
  running=0
  for s in $screen_seeds; do
    ( start=$(date +%s); place_seed "$s"; echo $(( $(date +%s) - start )) > "$out/place-seconds-$s" ) &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then wait -n; running=$((running - 1)); fi
  done
  wait
  chosen=$("$python" pnr/screen.py "$out" "$count" $screen_seeds)
  echo "pnr: routing seeds $chosen, the $count of least wire (see $out/screen.md)"
else
  echo "pnr: routing seeds $chosen, named in pnr/seeds.txt (release seed first)"
fi
for s in $chosen; do route_seed "$s" & done
wait

echo "pnr: floorplan ${floorplan:-none}, placement ${tmdriv[*]:-timing-driven}, $router, $threads thread(s) per seed"
"$python" pnr/summary.py --lpf "$lpf" --bounds pnr/crossings.txt --seeds-file pnr/seeds.txt \
  --floorplan "$floorplan" "$out" $chosen
echo "$hash" > "$out/inputs.sha256"
