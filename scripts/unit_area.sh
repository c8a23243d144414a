#!/usr/bin/env bash
# Logic cells of one unit, module by module
# usage: scripts/unit_area.sh TOP OUTDIR SOURCE... [-- READ_SLANG_OPTION...]
set -euo pipefail
top=$1; out=$2; shift 2
sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do sources+=("$1"); shift; done
[ $# -gt 0 ] && shift
mkdir -p "$out"
rm -f "$out/stat.json"
export TMPDIR=/tmp

# keep every module, with the same mapping as scripts/ooc.sh
echo "area: synthesizing $top with its hierarchy kept"
alu_map=$(dirname "$0")/../syn/ccu2c_alu_map.v
opts="-top $top -noflatten -nowidelut -cmp2softlogic"
yosys -q -l "$out/yosys.log" -p "read_slang ${sources[*]} $* --top $top --keep-hierarchy; \
  synth_ecp5 $opts -run begin:map_gates; techmap -map +/techmap.v -map $alu_map; opt -fast; \
  synth_ecp5 $opts -run map_ffs:; tee -q -o $out/stat.json stat -json"

# count logic cells as LUT4 plus two per CCU2C
"${PYTHON:-/usr/bin/python3}" - "$out/stat.json" "$top" <<'PY'
import json
import sys

modules = json.load(open(sys.argv[1]))["modules"]
if not any(name.lstrip("\\") == sys.argv[2] for name in modules):
    sys.exit("area: FAIL, no statistics for module %s" % sys.argv[2])

print("%-56s %6s %6s %7s %6s %5s" % ("module", "LUT4", "CCU2C", "cells", "FF", "LUTRAM"))
total = [0, 0, 0, 0, 0]
for name, data in sorted(modules.items()):
    cells = data.get("num_cells_by_type", {})
    lut = cells.get("LUT4", 0)
    carry = cells.get("CCU2C", 0)
    flops = sum(count for kind, count in cells.items() if kind.startswith("TRELLIS_FF"))
    ram = cells.get("TRELLIS_DPR16X4", 0)
    row = [lut, carry, lut + 2 * carry, flops, ram]
    total = [a + b for a, b in zip(total, row)]
    print("%-56s %6d %6d %7d %6d %5d" % ((name.lstrip("\\")[:56],) + tuple(row)))
print("%-56s %6d %6d %7d %6d %5d" % (("total",) + tuple(total)))
PY
