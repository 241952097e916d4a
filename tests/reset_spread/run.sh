#!/usr/bin/env bash
# Register access cut by hresetn, on a spread reset tree
#
# Usage: run.sh SOURCE_TREE OUT_DIR
# SEED, SPREAD_PS, STEP_PS and SPAN_PS in the environment change the spread
# and the sweep, COPY_DELAY_PS delays hresetn into the core's copy of the
# fabric reset. BENCH names the testbench folder (default: tb/ of the source tree).
set -euo pipefail

source_tree=$(realpath "$1")
out=$(realpath -m "$2")
here=$(cd "$(dirname "$0")" && pwd)
bench=$(realpath "${BENCH:-$source_tree/tb}")
seed=${SEED:-1}
spread_ps=${SPREAD_PS:-400}
step_ps=${STEP_PS:-50}
span_ps=${SPAN_PS:-1500}
start=$(date +%s)
mkdir -p "$out"

# Make the spread netlist
python3 "$here/spread_reset.py" --seed "$seed" --spread-ps "$spread_ps" "$source_tree" "$out/netlist"

# Delay hresetn into the core's copy of the fabric reset
copy_delay_ps=${COPY_DELAY_PS:-0}
control="$out/control_unit.sv"
sed -e '/^  sync_bit u_fabric_reset_copy (/i\
  logic hresetn_copy;\
\
  reset_spread_delay #(\
    .DELAY_PS ('"$copy_delay_ps"')\
  ) u_copy_delay (\
    .a (hresetn),\
    .y (hresetn_copy)\
  );\

' -e '/^  sync_bit u_fabric_reset_copy (/,/);/ s/\.d\( *\)(hresetn)/.d\1(hresetn_copy)/' \
  "$source_tree/rtl/control_unit.sv" > "$control"
if [ "$(grep -c '(hresetn_copy)' "$control")" -ne 2 ]; then
  echo "run: no hresetn input on u_fabric_reset_copy in $source_tree/rtl/control_unit.sv"
  exit 1
fi
echo "run: u_fabric_reset_copy sees hresetn $copy_delay_ps ps late"

# List the release top's sources, with the netlist in place of the bridge RTL
rtl_order="sync_bit clock_gate cal_ram march_bist lane lane_quad reset_sync pulse_crossing field_buffer_ram
  field_buffer field_buffer_bist tile_receiver half_ownership field_sequencer weight_generator link_launch
  code_output ahb_slave register_bridge cal_fifo register_bank cal_loader field_control bist_control
  control_unit mirror_drive"
files=()
for name in $rtl_order; do
  if [ "$name" = register_bridge ]; then
    files+=("$out/netlist/register_bridge_spread.v" "$here/reset_spread_delay.sv")
  elif [ "$name" = control_unit ]; then
    files+=("$control")
  else
    files+=("$source_tree/rtl/$name.sv")
  fi
done
files+=("$here/clock_gate_cell.v" "$source_tree"/tb/models/*.v
  "$bench/mirror_drive_tb_pkg.sv" "$bench/mirror_drive_tb.sv" "$here/access_probe.sv")
for file in "${files[@]}"; do
  [ -r "$file" ] || { echo "run: $file not found"; exit 1; }
done
echo "run: bench from $bench, RTL from $source_tree/rtl"

# Build with Verilator
# The bench's test sequence becomes one C++ function of about 18 MB, which
# takes the compiler over 15 minutes at -O2. That file alone is built at -O0,
# with the precompiled header of the same level, and the design at -O2.
echo "run: verilating"
verilator --cc --exe --main --timing -j 3 -Wno-fatal -Wno-lint -Wno-style +define+RESET_SPREAD_TEST \
  --top-module mirror_drive_tb --timescale 1ns/1ps -Mdir "$out/obj" "${files[@]}" > "$out/verilate.log" 2>&1 \
  || { tail -30 "$out/verilate.log"; echo "run: Verilator failed, see $out/verilate.log"; exit 1; }
largest=$(cd "$out/obj" && ls -S Vmirror_drive_tb___024root__*.cpp | head -1)
object=${largest%.cpp}.o
cat > "$out/obj/opt.mk" <<EOF
$object: private override OPT_FAST := -O0
$object: private override VK_PCH_I_FAST := -include Vmirror_drive_tb__pch.h.slow
$object: Vmirror_drive_tb__pch.h.slow.gch
EOF
echo "run: compiling, $largest at -O0"
make -j 3 -C "$out/obj" -f Vmirror_drive_tb.mk -f opt.mk OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2 \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "run: build failed, see $out/build.log"; exit 1; }
echo "run: built in $(( $(date +%s) - start )) s"

# Run the sweep
log="$out/reset_access.log"
echo "run: +test=reset_access, seed $seed, spread 0 to $spread_ps ps, copy $copy_delay_ps ps late, hresetn every $step_ps ps over +-$span_ps ps"
set +e
"$out/obj/Vmirror_drive_tb" +test=reset_access +cut_step_ps="$step_ps" +cut_span_ps="$span_ps" \
  +max_failures=2000 +watchdog_us=60000 2>&1 | tee "$log" | grep --line-buffered -E "reset_access|BENCH|resets released|watchdog"
status=${PIPESTATUS[0]}
set -e
echo "run: finished in $(( $(date +%s) - start )) s"
last=$(tail -n 20 "$log" | grep -E "^BENCH (PASS|FAIL)" | tail -1 || true)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
  echo "run: FAIL, simulator exit status $status, first failures:"
  grep -m 5 "BENCH FAIL" "$log" || true
  exit 1
fi
echo "run: PASS"
