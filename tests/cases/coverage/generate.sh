#!/bin/sh
# Coverage case data
set -e
cd "$(dirname "$0")"
work=$(mktemp -d /tmp/coverage-case.XXXXXX)

# build the bench with the covering Verilator
echo "generate: building bench.sv with line coverage"
../../../tb/coverage/verilator --binary --timing -Wno-fatal -Mdir "$work" -o bench \
  rtl/core/counter.sv rtl/core/level_flag.sv bench.sv > "$work/build.log"

# run a short and a long case, each into its own data file
echo "generate: running the short and the long case"
rm -rf data && mkdir -p data/unit
"$work/bench.bin" +verilator+coverage+file+data/unit/run-1.dat > /dev/null
"$work/bench.bin" +long +verilator+coverage+file+data/unit/run-2.dat > /dev/null
printf 'run-1.dat bench\nrun-2.dat bench +long\n' > data/unit/runs.txt

# merge, and keep a copy of the merge without the flag
verilator_coverage --write-info merged.info data/unit/run-1.dat data/unit/run-2.dat
awk '/^SF:rtl\/core\/level_flag.sv$/ { skip = 1 } !skip { print } /^end_of_record$/ { skip = 0 }' \
  merged.info > merged-without-level_flag.info
rm -rf "$work"
echo "generate: wrote data/unit, merged.info and merged-without-level_flag.info"
