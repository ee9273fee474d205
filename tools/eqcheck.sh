#!/usr/bin/env bash
# Equivalence of a netlist of sdu_chip with the RTL, called by tools.mk
# Usage: tools/eqcheck.sh NETLIST FOLDER SLOTS STAGES [-D DEFINE]... LIBERTY... -- SOURCE...
# The last source holds the models of the pad cells, which the netlist needs too.
set -euo pipefail

netlist=$1
folder=$2
slots=$3
stages=$4
shift 4
defines=()
while [ "$1" = "-D" ]; do
  defines+=(-D "$2")
  shift 2
done
libraries=()
while [ "$1" != "--" ]; do
  libraries+=("$(readlink -f "$1")")
  shift
done
shift
sources=("$@")
pad_models=${sources[-1]}

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one level below.
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(readlink -f "$folder")

# Scan
# Once the chains are stitched, scan_out carries the chains in test mode, which the RTL does not have.
# Both designs then lose scan_out, and scan_en is held low.
scan=0
if grep -q 'sg13g2_sdfrbp' "$netlist"; then
  scan=1
fi

# Reference
reference_options=(--top sdu_chip -G "SLOTS=$slots" "${defines[@]}" --all-boxes --findings "$folder/in/findings.txt")
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$library")
done
if [ $scan = 1 ]; then
  reference_options+=(--remove-port scan_out)
fi
gatesyn ref "${reference_options[@]}" -o "$folder/in/ref.v" "${sources[@]}" > "$folder/reference.log" 2>&1 || {
  tail -20 "$folder/reference.log"
  exit 1
}

# Netlist
scan_ports=()
if [ $scan = 1 ]; then
  scan_ports=(scan_out)
fi
tclsh "$(dirname "$0")/logic_netlist.tcl" "$netlist" "$folder/in/net.v" "${scan_ports[@]}"
cp "$pad_models" "$folder/in/pads.v"
hints=""
if [ -d "$stages" ]; then
  cp -r "$stages" "$folder/in/stages"
  hints="hints: ['in/stages']"
fi

# An x, an undriven net or a full or parallel case of the RTL may take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
  golden_x=dont_care
fi

quoted=$(printf "'%s', " "${libraries[@]}")
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'sdu_chip'"
  echo "verilog_design2_top: 'sdu_chip'"
  echo "liberty_files: [${quoted%, }]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'pix_clk', 'spi_sclk']"
  echo "control_rule: off"
  if [ $scan = 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  if [ -n "$hints" ]; then
    echo "$hints"
  fi
  echo "report_json: 'report.json'"
  echo "threads: 4"
  echo "budget_wall_s: 1800"
} > "$folder/job.yaml"

# Only exit 0 is a proof: 1 is a difference, and 2 to 5 give no answer
cd "$folder"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -E 'Verdict' eqcheck.log || tail -5 eqcheck.log
exit $status
