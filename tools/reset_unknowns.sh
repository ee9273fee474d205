#!/usr/bin/env bash
# Four-state simulation of sdu_chip after reset, called by tools.mk
# Usage: tools/reset_unknowns.sh SOURCE_ROOT FOLDER [THREADS [DEFINE...]]
# SOURCE_ROOT holds rtl/ and tests/cases/; it is the checkout itself or a patched copy of it. The
# defines select a derivative of the RTL, such as SDU_S8.
set -uo pipefail

root=$1
folder=$2
threads=${3:-2}
defines=("${@:4}")

fail() {
  echo "reset-unknowns: FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
bench=$root/tests/cases/reset_unknowns_tb.sv
test -f "$bench" || fail "no testbench $bench"

# File list
# The kit's own models run the cells, pads and SRAMs. -nospecify is needed, or the clock gate's
# output is X from its delayed nets.
rm -rf "$folder"
mkdir -p "$folder"
list=$folder/files.f
{
  echo "-DFUNCTIONAL"
  for define in "${defines[@]}"; do
    echo "-D$define"
  done
  echo "-nospecify"
  for model in sg13g2_stdcell/verilog/sg13g2_udp.v \
               sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               sg13g2_io/verilog/sg13g2_io.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v; do
    test -f "$kit/$model" || fail "no kit model $kit/$model"
    echo "$kit/$model"
  done
  sources=$(ls "$root"/rtl/*.sv 2> /dev/null)
  test -n "$sources" || fail "no RTL in $root/rtl"
  echo "$sources"
  echo "$bench"
} > "$list" || exit 1

# Simulation
log=$folder/sim.log
timeout 600 poppy sim -f "$list" --top reset_unknowns_tb --seed 1 \
  --threads "$threads" --build-threads "$threads" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL) reset_unknowns' "$log" | head -50

# Verdict
# Only a PASS line with a clean exit passes; a crash, a time-out or a missing line fails.
if [ $status -ne 0 ]; then
  tail -20 "$log" | grep -v '^\(PASS\|FAIL\) reset_unknowns'
  fail "the simulator exited with $status (log $log)"
fi
grep -q '^FAIL reset_unknowns' "$log" && fail "unknown outputs (log $log)"
grep -q '^PASS reset_unknowns' "$log" || fail "no PASS line (log $log)"
echo "reset-unknowns: PASS"
