#!/usr/bin/env bash
# Scan shift simulation of every chain of a sdu_chip netlist, called by tools.mk
# Usage: tools/scan_shift.sh NETLIST FOLDER [THREADS]
set -uo pipefail

netlist=$1
folder=$2
threads=${3:-2}
root=$(cd "$(dirname "$0")/.." && pwd)
chains=4

fail() {
  echo "scan-shift: FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
command -v tclsh > /dev/null || fail "tclsh is not on PATH"
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
test -f "$netlist" || fail "no netlist $netlist"
walker=$root/scripts/scan_chains.tcl
bench=$root/tests/cases/scan_shift_tb.sv
cells=$root/tests/cases/scan_shift_cells.sv
for file in "$walker" "$bench" "$cells" "$root/tools/logic_netlist.tcl"; do
  test -f "$file" || fail "no file $file"
done
rm -rf "$folder"
mkdir -p "$folder" || fail "cannot make $folder"

# Chain lengths from the netlist's connections
start=$SECONDS
timeout 300 tclsh "$walker" "$netlist" "$folder/chains.plusargs" > "$folder/walk.log" 2>&1
walk_status=$?
walk_seconds=$((SECONDS - start))
grep -vE '^FAIL ' "$folder/walk.log"
if [ ! -f "$folder/chains.plusargs" ]; then
  grep -E '^FAIL ' "$folder/walk.log"
  fail "the netlist walk wrote no lengths (log $folder/walk.log)"
fi

# Netlist for the simulator
# Cells without logic go, the bond pads among them, since the kit has no model of those. The scan
# flops become the delayed ones of tests/cases/scan_shift_cells.sv.
tclsh "$root/tools/logic_netlist.tcl" "$netlist" "$folder/logic.v" > /dev/null || fail "cannot copy the netlist"
sed -E 's/^(\s*)sg13g2_(sdfrbpq?_[12])\s/\1scan_shift_\2 /' "$folder/logic.v" > "$folder/netlist.v" || fail "cannot rename the scan flops"
if grep -qE '^\s*sg13g2_sdf' "$folder/netlist.v"; then
  fail "a scan flop has no delayed model: $(grep -m1 -oE '^\s*sg13g2_sdf\w+' "$folder/netlist.v")"
fi

# File list
# -nospecify is needed, or the clock gates' outputs are X from their delayed nets.
list=$folder/files.f
{
  echo "-DFUNCTIONAL"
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
  echo "$cells"
  echo "$folder/netlist.v"
  echo "$bench"
} > "$list" || exit 1

# Simulation
log=$folder/sim.log
start=$SECONDS
timeout 600 poppy sim -f "$list" --top scan_shift_tb --seed 1 \
  --threads "$threads" --build-threads "$threads" $(cat "$folder/chains.plusargs") > "$log" 2>&1
status=$?
sim_seconds=$((SECONDS - start))
grep -E '^scan_shift' "$log"
echo "scan-shift: netlist walk ${walk_seconds} s, simulation ${sim_seconds} s"

# Verdict, one line a chain
# A chain passes only with a length from the walk and the simulation's PASS line for it. A crash,
# a time-out or a missing line fails.
failures=0
for ((chain = 0; chain < chains; chain++)); do
  walk_line=$(grep -m1 "^FAIL chain $chain: " "$folder/walk.log" | sed "s/^FAIL chain $chain: //")
  sim_line=$(grep -m1 -E "^(PASS|FAIL) scan_shift chain $chain: " "$log")
  if [ -n "$walk_line" ]; then
    seen=$(grep -m1 "^scan_shift chain $chain: no length" "$log" | sed 's/^.*walk, //')
    echo "FAIL scan_shift chain $chain: netlist walk: $walk_line; simulation: ${seen:-no report}"
    failures=$((failures + 1))
  elif [ $status -ne 0 ]; then
    echo "FAIL scan_shift chain $chain: the simulator exited with $status (log $log)"
    failures=$((failures + 1))
  elif [ -z "$sim_line" ]; then
    echo "FAIL scan_shift chain $chain: no report line (log $log)"
    failures=$((failures + 1))
  else
    echo "$sim_line"
    [[ $sim_line == PASS* ]] || failures=$((failures + 1))
  fi
done

# Every scan flop on a chain
if [ $walk_status -ne 0 ] || grep -qE '^FAIL ' "$folder/walk.log"; then
  grep -E '^FAIL ' "$folder/walk.log" | grep -vE '^FAIL chain '
  grep -q . "$folder/walk.log" || echo "the netlist walk printed nothing"
  echo "FAIL scan_shift flops: the netlist walk failed (log $folder/walk.log)"
  failures=$((failures + 1))
else
  echo "PASS scan_shift flops: $(grep -m1 '^scan flops:' "$folder/walk.log" | sed 's/^scan flops: //')"
fi

if [ $status -ne 0 ]; then
  tail -20 "$log" | grep -vE '^(PASS|FAIL) scan_shift'
  fail "the simulator exited with $status (log $log)"
fi
[ $failures -eq 0 ] || fail "$failures of $((chains + 1)) checks failed (log $log)"
echo "scan-shift: PASS"
