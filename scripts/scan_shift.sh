#!/usr/bin/env bash
# Gate-level scan shift of the stitched partition, or of the top with it
# usage: scripts/scan_shift.sh CARRIER_NETLIST CARRIER_REPORT [TOP_NETLIST TOP_REPORT]
set -euo pipefail

fail() {
  echo "scan shift: FAIL, $*" >&2
  exit 1
}

if [[ $# -ne 2 && $# -ne 4 ]]; then
  fail "usage: $0 CARRIER_NETLIST CARRIER_REPORT [TOP_NETLIST TOP_REPORT]"
fi
carrier_netlist=$1
carrier_report=$2
top_netlist=${3:-}
top_report=${4:-}
for file in "$carrier_netlist" "$carrier_report" ${top_netlist:+"$top_netlist" "$top_report"}; do
  [[ -s $file ]] || fail "$file is missing or empty"
done
for tool in yosys verilator make; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-3}
level=$([[ -n $top_netlist ]] && echo fortepiano_ifc || echo ifc_carrier)
work=${SCAN_SHIFT_DIR:-$root/build/scan_shift/$level}
rm -rf "$work"
mkdir -p "$work"

# Cell models
# Built from the kit's Liberty, with the clock gates from sim/.
source "$root/scripts/kit_cells.sh"
kit_cell_models "$work/cells.v" "$work/models.log" || fail "no cell models"

# Netlists
# Tap cells have no pins and no model, so their instances are dropped.
# The copies are numbered, since both levels' netlists may be named final.v.
netlists=()
for netlist in "$carrier_netlist" ${top_netlist:+"$top_netlist"}; do
  copy=$work/netlist${#netlists[@]}.v
  grep -Ev '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* \S+ \(\);\s*$' "$netlist" > "$copy"
  netlists+=("$copy")
done

# Expected lengths and inversions
# A top chain below 8 runs through the partition four times before the top's
# own flops. The lockup latches do not invert and take no cycle.
report_field() {
  awk -v chain="$2" -v field="$3" '
    $1 == "chain" && $2 == chain {
      for (i = 3; i < NF; i++) if ($i == field) { print $(i + 1); found = 1 }
    }
    END { if (!found) exit 1 }' "$1" || fail "$1 gives no $3 for chain $2"
}
plusargs=()
chains=$([[ -n $top_netlist ]] && echo 9 || echo 8)
for ((chain = 0; chain < chains; chain++)); do
  length=0
  inversions=0
  if ((chain < 8)); then
    partition_length=$(report_field "$carrier_report" $chain length)
    partition_inversions=$(report_field "$carrier_report" $chain inversions)
    copies=$([[ -n $top_netlist ]] && echo 4 || echo 1)
    length=$((copies * partition_length))
    inversions=$((copies * partition_inversions))
  fi
  if [[ -n $top_netlist ]]; then
    top_length=$(report_field "$top_report" $chain length)
    top_inversions=$(report_field "$top_report" $chain inversions)
    length=$((length + top_length))
    inversions=$((inversions + top_inversions))
  fi
  echo "scan shift: chain $chain expects length $length, $inversions inversions"
  plusargs+=("+length$chain=$length" "+inverted$chain=$inversions")
done

# Build
# The partition stays one module for its four instances, and the C++ is
# compiled without optimization, since the shift itself takes seconds. Even
# so, Verilator spends about 25 minutes converting the top.
defines=()
[[ -n $top_netlist ]] && defines=(+define+SCAN_TOP)
printf '`verilator_config\nno_inline -module "ifc_carrier"\n' > "$work/control.vlt"
start=$(date +%s)
verilator --binary --timing -j "$threads" -O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift "${defines[@]}" "$work/control.vlt" \
  "$root/scripts/scan_shift_tb.sv" "${netlists[@]}" "$work/cells.v" \
  "$root"/sim/ICGx1_ASAP7_75t_*.v "$root/sim/fakeram_256x128.v" "$root/sim/fakeram7_256x34.v" \
  > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "Verilator build, see $work/build.log"; }
built=$(date +%s)
echo "scan shift: built in $((built - start)) s"

# Run
"$work/obj/scan_shift" "${plusargs[@]}" > "$work/run.log" 2>&1 || true
finished=$(date +%s)
grep '^scan shift:' "$work/run.log" || true
echo "scan shift: ran in $((finished - built)) s"
grep -q '^scan shift: PASS' "$work/run.log" || fail "see $work/run.log"
