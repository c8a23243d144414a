#!/usr/bin/env bash
# Equivalence of the trace capture with an earlier revision
# usage: formal/capture/equiv.sh BASE_COMMIT OUTDIR [CAPTURE CONTROLLER]
set -euo pipefail
base=$1; out=$2
capture=${3:-rtl/shell/trace_capture.sv}
controller=${4:-rtl/shell/sdram_controller.sv}
mkdir -p "$out/gold"
export TMPDIR=/tmp

echo "equiv: taking the capture and controller of $base as the reference"
git show "$base:rtl/shell/trace_capture.sv" > "$out/gold/trace_capture.sv"
git show "$base:rtl/shell/sdram_controller.sv" > "$out/gold/sdram_controller.sv"

# apply one edit to the reference, and fail if it no longer matches
edit() {
  file=$1; shift
  cp "$file" "$file.before"
  sed -i "$@" "$file"
  if cmp -s "$file" "$file.before"; then echo "equiv: FAIL, an edit no longer applies to $file"; exit 1; fi
}

# Carry the CAPTURE_POST flag in the reference's command snapshot too and stop on it.
# formal/capture/post_flag.sby proves that the flag equals a compare of the value.
gold=$out/gold/trace_capture.sv
edit "$gold" 's/^  logic \[3:0\]  command_generation;/&\n  logic        command_post_nonzero;/'
edit "$gold" 's/cdc_snapshot #(.WIDTH(30)) u_command (/cdc_snapshot #(.WIDTH(31)) u_command (/'
edit "$gold" "s/.src_data({host_generation, control, post}),/.src_data({post != '0, host_generation, control, post}),/"
edit "$gold" 's/.dst_data({command_generation,/.dst_data({command_post_nonzero, command_generation,/'
edit "$gold" "s/command_stop \&\& command_post == '0)/command_stop \&\& !command_post_nonzero)/"

# name the new registers' values in the reference, so that they are matched
edit "$gold" "s/^  logic \[23:0\] trigger_address, remaining;/&\n  (* keep *) logic remaining_zero;\n  assign remaining_zero = remaining == '0;/"
edit "$out/gold/sdram_controller.sv" 's/^  assign reads_busy  = |reads;/&\n  (* keep *) logic running;\n  assign running = phase == RUN;/'

common="rtl/shell/shell_reset_sync.sv rtl/shell/sync_level.sv rtl/shell/cdc_snapshot.sv rtl/host/sync_bits.sv \
  rtl/host/async_fifo.sv rtl/wrap/generic/mem_dp2.sv"

echo "equiv: proving $capture and $controller equal to the reference"
rc=0
yosys -q -l "$out/equiv.log" -p "
  read_slang $common $out/gold/sdram_controller.sv $gold --top trace_capture; prep -top trace_capture;
  rename trace_capture gold; design -stash gold;
  read_slang $common $controller $capture --top trace_capture; prep -top trace_capture;
  rename trace_capture gate; design -stash gate;
  design -copy-from gold -as gold gold; design -copy-from gate -as gate gate;
  memory_map; opt_clean; async2sync;
  equiv_make gold gate equiv; hierarchy -top equiv;
  equiv_struct; equiv_simple -seq 4; equiv_induct -seq 1; equiv_status -assert" > "$out/equiv.out" 2>&1 || rc=$?

grep -E "Of those cells|Unproven" "$out/equiv.log" | tail -n 12 | sed 's/^ */equiv: /'
if [ $rc -ne 0 ] || ! grep -q "Equivalence successfully proven" "$out/equiv.log"; then
  echo "equiv: FAIL, not proven (exit $rc), see $out/equiv.log"
  exit 1
fi
echo "equiv: PASS, every matched signal proven equal"
