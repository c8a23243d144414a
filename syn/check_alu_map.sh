#!/usr/bin/env bash
# Proves syn/ccu2c_alu_map.v equal to the yosys $alu cell, for every mode a
# $alu can have (carry in and invert input constant 0, constant 1 or a
# signal; signed and unsigned operands narrower than the result) and for
# result widths from 5 to 24 bits and a few wider ones. The CCU2C model is
# the one shipped with yosys. Each case is a SAT proof over all inputs; an
# undriven CIN at the head of a chain is a free input, so the proof also
# shows that the result does not depend on it.
#
# usage: syn/check_alu_map.sh OUTDIR [--mutate]
#   --mutate  checks a copy of the mapping with the constant-1 carry
#             generator broken; the check must then fail (its self-test)
set -euo pipefail
out=$1; mutate=${2:-}
mkdir -p "$out"
map=syn/ccu2c_alu_map.v
if [ "$mutate" = "--mutate" ]; then
  sed "s/INIT_GEN_1  = 16'h000F/INIT_GEN_1  = 16'h0000/" "$map" > "$out/mutated_map.v"
  cmp -s "$map" "$out/mutated_map.v" && { echo "check_alu_map: the mutation did not apply"; exit 2; }
  map=$out/mutated_map.v
fi

cases=()
for w in $(seq 5 24) 31 33 48; do
  cases+=("$w $w $w 0 0" "$((w-2)) $w $w 1 1" "$w $((w-3)) $w 1 1" "$((w-3)) $w $w 0 0" "$((w-1)) $((w-1)) $w 0 0")
done

rm -rf "$out/cases" "$out/failed.txt"
mkdir -p "$out/cases"
n=0
for c in "${cases[@]}"; do
  read -r aw bw yw as bs <<< "$c"
  for ci in 0 1 s; do
    for bi in 0 1 s; do
      n=$((n+1))
      name=alu_$n
      cie=$ci; [ "$ci" = s ] && cie=ci_in
      bie=$bi; [ "$bi" = s ] && bie=bi_in
      [ "$ci" != s ] && cie="1'b$ci"
      [ "$bi" != s ] && bie="1'b$bi"
      rtl=$out/cases/$name.v
      cat > "$rtl" <<EOF
module $name (input [$((aw-1)):0] a, input [$((bw-1)):0] b, input ci_in, bi_in,
              output [$((yw-1)):0] x, y, co);
  \\\$alu #(.A_SIGNED($as), .B_SIGNED($bs), .A_WIDTH($aw), .B_WIDTH($bw), .Y_WIDTH($yw))
    u (.A(a), .B(b), .CI($cie), .BI($bie), .X(x), .Y(y), .CO(co));
endmodule
EOF
      cat > "$out/cases/$name.ys" <<EOF
read_verilog +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh
read_verilog -icells $rtl
copy $name gold
copy $name gate
techmap -map +/techmap.v gold
techmap -map +/techmap.v -map $map gate
select -assert-count 0 gate/t:\$alu
select -assert-min 1 gate/t:CCU2C
design -save pre
hierarchy -top gate
flatten
opt_clean
design -stash gate_flat
design -load pre
hierarchy -top gold
flatten
design -copy-from gate_flat gate
select -assert-count 0 gate/t:CCU2C
miter -equiv -flatten -make_assert gold gate miter_$n
hierarchy -top miter_$n
sat -verify -prove-asserts miter_$n
EOF
    done
  done
done

# one yosys process per case: yosys 0.69 crashes on some scripts that read
# many $alu cases into one process
echo "check_alu_map: proving $n cases with $map"
ls "$out"/cases/*.ys | xargs -P "${JOBS:-8}" -I{} sh -c \
  'yosys -q -l "${1%.ys}.log" "$1" > /dev/null 2>&1 || echo "$1" >> "$2/failed.txt"' _ {} "$out" || true
proved=$(cat "$out"/cases/*.log | grep -c "SAT proof finished - no model found: SUCCESS" || true)
failed=0
[ -f "$out/failed.txt" ] && failed=$(wc -l < "$out/failed.txt")
if [ "$failed" -ne 0 ] || [ "$proved" -ne "$n" ]; then
  refuted=$(cat "$out"/cases/*.log | grep -c "SAT proof finished - model found: FAIL" || true)
  echo "check_alu_map: FAIL, $proved of $n cases proved, $failed runs failed, $refuted counterexamples"
  head -3 "$out/failed.txt" 2>/dev/null | sed 's/^/check_alu_map:   /'
  exit 1
fi
echo "check_alu_map: PASS, $proved of $n cases proved"
