#!/usr/bin/env bash
# Check of the seed verdicts of pnr/summary.py on a small routed design
# usage: pnr/check_summary.sh OUTDIR
set -euo pipefail
out=$1
cases=tests/cases/pnr_summary
python=${PYTHON:-/usr/bin/python3}
rm -rf "$out"
mkdir -p "$out/good"
export TMPDIR=/tmp

# route the small design on two seeds
echo "check-summary: routing $cases/crossing.sv on seeds 1 and 2"
yosys -q -l "$out/yosys.log" -p "read_slang $cases/crossing.sv --top crossing; synth_ecp5 -top crossing -json $out/crossing.json"
for seed in 1 2; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --seed "$seed" --json "$out/crossing.json" \
    --lpf "$cases/crossing.lpf" --report "$out/good/report-$seed.json" --write "$out/good/routed-$seed.json" \
    -l "$out/good/nextpnr-$seed.log" > /dev/null 2>&1
  echo 1 > "$out/good/seconds-$seed"
done

# run the summary on one folder and compare its exit and its seed 1 verdict
expect() {
  local name=$1 folder=$2 bounds=$3 want=$4; shift 4
  local rc=0
  "$python" pnr/summary.py --lpf "$cases/crossing.lpf" --bounds "$bounds" "$folder" 1 2 > "$out/$name.txt" 2>&1 || rc=$?
  grep "FAIL: " "$out/$name.txt" | sed "s/^/check-summary: $name: /" || true
  local verdict; verdict=$(grep -oE "^\| 1 \| (PASS|FAIL) " "$folder/summary.md" | awk '{print $4}')
  if [ "$want" = PASS ] && { [ $rc -ne 0 ] || [ "$verdict" != PASS ]; }; then
    echo "check-summary: $name: expected PASS, got exit $rc and seed 1 ${verdict:-without a verdict}"; exit 1
  fi
  if [ "$want" = FAIL ] && { [ $rc -eq 0 ] || [ "$verdict" != FAIL ]; }; then
    echo "check-summary: $name: expected FAIL, got exit $rc and seed 1 ${verdict:-without a verdict}"; exit 1
  fi
  for message in "$@"; do
    grep -qF "$message" "$out/$name.txt" || { echo "check-summary: $name: no line with '$message'"; exit 1; }
  done
  echo "check-summary: $name: seed 1 $verdict, as expected"
}

# the routed design meets its bound and its two clocks
expect good "$out/good" "$cases/crossings.txt" PASS

# a bound below the routed crossing fails the seed
sed 's/^crossing clk_a clk_b .*/crossing clk_a clk_b 0.05/' "$cases/crossings.txt" > "$out/tight.txt"
expect tight-bound "$out/good" "$out/tight.txt" FAIL "crossing clk_a -> clk_b is"

# a report without clk_b and with clk_a at another target fails the seed
mkdir -p "$out/edited"
cp "$out"/good/* "$out/edited/"
for seed in 1 2; do
  sed -i -e "/Max frequency for clock 'clk_b/d" -e "/Max delay .*-> .*clk_b/d" \
    -e "s/\(Max frequency for clock 'clk_a[^(]*(PASS\) at 100.00 MHz/\1 at 90.00 MHz/" "$out/edited/nextpnr-$seed.log"
done
expect edited-report "$out/edited" "$cases/crossings.txt" FAIL \
  "clock clk_b of the LPF (125.00 MHz) is missing" "clock clk_a is timed at 90.00 MHz" \
  "crossing clk_a -> clk_b has a bound but is missing"

# a crossing without a bound fails the seed
: > "$out/none.txt"
expect no-bound "$out/good" "$out/none.txt" FAIL "crossing clk_a -> clk_b"

# the placement screen ranks two placed seeds and refuses a placement that did not finish
mkdir -p "$out/screen"
for seed in 1 2; do
  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer static --no-tmdriv --seed "$seed" --no-route \
    --json "$out/crossing.json" --lpf "$cases/crossing.lpf" -l "$out/screen/place-$seed.log" > /dev/null 2>&1
done
chosen=$("$python" pnr/screen.py "$out/screen" 2 1 2) || { echo "check-summary: screen: failed on two placed seeds"; exit 1; }
[ "$(echo "$chosen" | wc -w)" = 2 ] || { echo "check-summary: screen: chose '$chosen' of two placed seeds"; exit 1; }
grep -q "^| 1 | [12] | " "$out/screen/screen.md" || { echo "check-summary: screen: no ranking in screen.md"; exit 1; }
echo "check-summary: screen: seeds $chosen ranked, as expected"
sed -i '/Program finished normally/d' "$out/screen/place-2.log"
if "$python" pnr/screen.py "$out/screen" 2 1 2 > "$out/screen.txt" 2>&1; then
  echo "check-summary: screen: accepted a placement that did not finish"; exit 1
fi
grep -q "seed 2 FAILED: placement did not finish" "$out/screen.txt" || { echo "check-summary: screen: no failure line"; exit 1; }
echo "check-summary: screen: unfinished placement refused, as expected"

echo "check-summary: every verdict as expected"
