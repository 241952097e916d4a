#!/usr/bin/env bash
# Full load_reset sweep
#
# Usage: run_full.sh SOURCE_TREE [STEP_NS]
# SOURCE_TREE holds the patched rtl/ and tb/ of the release top. The build
# and logs go to $BUILD_DIR (default build/load_reset under the current folder).
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 SOURCE_TREE [STEP_NS]" >&2
  exit 2
fi
tree=$(realpath "$1")
step=${2:-1.0}
build=$(realpath -m "${BUILD_DIR:-build/load_reset}")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

for file in "$tree/tb/mirror_drive_tb.sv" "$tree/tb/mirror_drive_tb_pkg.sv" "$cells/sg13g2_stdcell.v"; do
  if [ ! -f "$file" ]; then
    echo "load_reset: $file is missing" >&2
    exit 1
  fi
done

# Build the bench
# Compile the C++ without optimization, because the bench's largest file
# takes about 15 minutes at -Os. The sweep then runs for about 90 s.
rm -rf "$build"
mkdir -p "$build"
echo "load_reset: building the bench from $tree in $build"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 3 --build-jobs 3 \
    --Mdir "$build/obj" --top-module mirror_drive_tb -o bench \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$tree"/rtl/*.sv -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" "$tree"/tb/models/*.v \
    "$tree/tb/mirror_drive_tb_pkg.sv" "$tree/tb/mirror_drive_tb.sv" > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "load_reset: build failed, see $build/build.log"
  exit 1
fi
echo "load_reset: built in $(( $(date +%s) - start )) s"

# Run the sweep and show each point as it ends
echo "load_reset: sweeping hresetn every $step ns from the edge that takes the last CAL_DATA write"
start=$(date +%s)
set +e
"$build/obj/bench" +test=load_reset +load_reset_step="$step" +period_ns=10 > "$build/run.log" 2>&1 &
bench_pid=$!
tail -n +1 -f --pid=$bench_pid "$build/run.log" | grep --line-buffered -E "load_reset: (partition|[0-9]+ points)|BENCH"
wait $bench_pid
status=$?
set -e
echo "load_reset: sweep ran for $(( $(date +%s) - start )) s, log in $build/run.log"

# Pass only on BENCH PASS with no failure
if [ $status -ne 0 ] || grep -q "BENCH FAIL" "$build/run.log" || ! grep -q "^BENCH PASS" "$build/run.log"; then
  echo "load_reset: FAIL"
  exit 1
fi
echo "load_reset: PASS"
