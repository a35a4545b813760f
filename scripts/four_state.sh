#!/usr/bin/env bash
# Four-state simulation of both synthesized levels: no unknown control output after reset
# Usage: scripts/four_state.sh PARTITION_NETLIST TOP_NETLIST (results in $FOUR_STATE_DIR, default build/four_state)
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "FAIL: $*" >&2
  exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/four_state.sh PARTITION_NETLIST TOP_NETLIST"
partition_netlist=$1
top_netlist=$2
for file in "$partition_netlist" "$top_netlist" scripts/four_state_tb.v; do
  [ -r "$file" ] || fail "cannot read $file"
done
for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

out=${FOUR_STATE_DIR:-build/four_state}
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Cell types of both netlists
awk '/^  [A-Za-z_][A-Za-z0-9_]* [^ ].* \($/ && $1 !~ /^(wire|reg|input|output|inout|assign)$/ { print $1 }' \
  "$partition_netlist" "$top_netlist" | sort -u | grep -vx ifc_carrier > "$out/cell_types.txt" || true
[ -s "$out/cell_types.txt" ] || fail "no cell instances found in the netlists"
grep -q '^module ifc_carrier[ (]' "$partition_netlist" || fail "$partition_netlist does not define ifc_carrier"
grep -q '^module fortepiano_ifc[ (]' "$top_netlist" || fail "$top_netlist does not define fortepiano_ifc"

carriers=$(awk '$1 == "ifc_carrier" && $3 == "(" { print $2 }' "$top_netlist")
[ "$(echo "$carriers" | wc -w)" -eq 4 ] || fail "the top netlist instantiates ifc_carrier $(echo "$carriers" | wc -w) times, not 4"

# A stub of the partition in the top netlist would clash with the real one.
if grep -q '^module ifc_carrier[ (]' "$top_netlist"; then
  awk '/^module ifc_carrier[ (]/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' "$top_netlist" > "$out/top.v"
  top_netlist=$out/top.v
fi

# Hand-written models
hand_models=()
library_cells=()
while read -r cell; do
  if [ -r "sim/$cell.v" ]; then
    hand_models+=("sim/$cell.v")
  else
    library_cells+=("$cell")
  fi
done < "$out/cell_types.txt"

# Cell models from the SS Liberty of every flavour in use
# The ICGs have no Liberty function, so read_liberty skips them and the
# models under sim/ take their place.
library=$FLOW_HOME/platforms/asap7/lib/NLDM
declare -A flavour=([L]=LVT [R]=RVT [SL]=SLVT)
read_commands=""
for suffix in $(printf '%s\n' "${library_cells[@]}" | sed -n 's/.*_ASAP7_75t_\([A-Z]*\)$/\1/p' | sort -u); do
  [ -n "${flavour[$suffix]:-}" ] || fail "no Liberty flavour for cell suffix _$suffix"
  for family in AO OA SIMPLE INVBUF SEQ; do
    files=("$library"/asap7sc7p5t_${family}_${flavour[$suffix]}_SS_nldm_*.lib*)
    [ ${#files[@]} -eq 1 ] && [ -r "${files[0]}" ] ||
      fail "expected one SS Liberty for $family ${flavour[$suffix]}, found: ${files[*]}"
    read_commands+="read_liberty -ignore_miss_func ${files[0]}; "
  done
done
yosys -q -l "$out/cells.log" -p "$read_commands select ${library_cells[*]}; write_verilog -noattr -selected $out/cells.v" \
  > /dev/null 2>&1 || fail "cell model generation, see $out/cells.log"

# Coverage and unknown start of the models
sed -n 's/^module \([A-Za-z0-9_]*\)(.*/\1/p' "$out/cells.v" | sort -u > "$out/modelled.txt"
missing=$(printf '%s\n' "${library_cells[@]}" | sort -u | comm -23 - "$out/modelled.txt")
[ -z "$missing" ] || fail "no model for cells: $(echo $missing)"
if grep -nE '^\s*initial\b|^\s*reg [^;]*=' "$out/cells.v"; then
  fail "generated cell models give registers an initial value"
fi
if grep -lE '^\s*initial\b|^\s*reg [^;]*=' "${hand_models[@]}"; then
  fail "hand-written models give registers an initial value"
fi
echo "cells: ${#library_cells[@]} from Liberty, ${#hand_models[@]} from sim/ (${hand_models[*]##*/})"

# Gated clocks of both levels
gated_clock_paths() {
  awk -v prefix="$1" '/^  ICG[A-Za-z0-9_]* [^ ].* \($/ {
      name = substr($0, length($1) + 4)
      sub(/ \($/, "", name)
      if (name ~ /^\\/) name = name " "
      print prefix name ".GCLK"
    }' "$2"
}
{
  gated_clock_paths "dut." "$top_netlist"
  for carrier in $carriers; do
    gated_clock_paths "dut.$carrier." "$partition_netlist"
  done
} > "$out/gated_clocks.txt"
gated_clocks=$(wc -l < "$out/gated_clocks.txt")
[ "$gated_clocks" -gt 0 ] || fail "no clock gates found in the netlists"
awk -v count="$gated_clocks" '
  { path[NR - 1] = $0 }
  END {
    printf "localparam integer GATED_CLOCKS = %d;\n", count
    printf "wire [GATED_CLOCKS-1:0] gated_clocks = {\n"
    for (i = count - 1; i >= 0; i--) printf "  %s%s\n", path[i], i ? "," : ""
    printf "};\n\n"
    printf "function [8*160-1:0] gated_clock_name;\n  input integer index;\n  begin\n    case (index)\n"
    for (i = 0; i < count; i++) {
      name = path[i]
      gsub(/\\/, "\\\\", name)
      printf "      %d: gated_clock_name = \"%s\";\n", i, name
    }
    printf "      default: gated_clock_name = \"\";\n    endcase\n  end\nendfunction\n"
  }' "$out/gated_clocks.txt" > "$out/gated_clocks.vh"

# Compile and run
iverilog -g2005 -o "$out/four_state.vvp" -I "$out" -s four_state_tb \
  scripts/four_state_tb.v "$out/cells.v" "${hand_models[@]}" "$partition_netlist" "$top_netlist" \
  > "$out/compile.log" 2>&1 || {
  tail -n 20 "$out/compile.log"
  fail "compile, see $out/compile.log"
}
echo "compiled in $((SECONDS - start)) s"

status=0
vvp -n "$out/four_state.vvp" > "$out/simulation.log" 2>&1 || status=$?
rm -f "$out/four_state.vvp"
cat "$out/simulation.log"
echo "run time $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "simulation exited with $status"
grep -qx 'FOUR_STATE PASS' "$out/simulation.log" || fail "no pass line in $out/simulation.log"
echo "PASS: four-state check of $partition_netlist and $top_netlist"
