#!/bin/sh
# ----------------------------------------------------------------------
# run.sh
# Build and run the image memory testbench
# ----------------------------------------------------------------------

# Usage: tests/image/run.sh [LANES] [plusargs], for example
# tests/image/run.sh 8 +corrupt=100

set -e

lanes=${1:-4}
[ $# -gt 0 ] && shift
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/image_tb_$lanes}
mkdir -p "$build"

verilator --binary --timing -j 0 -Wno-fatal \
  -GLANES="$lanes" --top-module image_tb --Mdir "$build" -o image_tb \
  -I"$root/rtl" -I"$root/models" \
  "$root/tests/image/image_tb.sv" \
  "$root/rtl/nf_image_mem.sv" "$root/rtl/nf_sram_256x256.sv" \
  "$root/rtl/nf_clock_gate.sv" "$root/models/fakeram7_256x256.sv" \
  "$root/models/ICGx1_ASAP7_75t_R.sv" > "$build.log" 2>&1 || {
  tail -30 "$build.log"
  exit 1
}

# The simulator's own closing lines are dropped, so that the summary
# stays the last line, and its exit status is kept.
status=0
"$build/image_tb" +verilator+quiet "$@" > "$build/run.log" 2>&1 || status=$?
grep -v -e '^- ' -e 'Verilog \$stop' -e '^Aborting' -e 'image memory test failed' "$build/run.log"
exit $status
