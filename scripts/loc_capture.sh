#!/usr/bin/env bash
# Launch-on-capture pattern on the final partition, or on the top with it
# usage: scripts/loc_capture.sh CARRIER_NETLIST CARRIER_SPEF CARRIER_REPORT [TOP_NETLIST TOP_SPEF TOP_REPORT]
set -euo pipefail

fail() {
  echo "loc: FAIL, $*" >&2
  exit 1
}

if [[ $# -ne 3 && $# -ne 6 ]]; then
  fail "usage: $0 CARRIER_NETLIST CARRIER_SPEF CARRIER_REPORT [TOP_NETLIST TOP_SPEF TOP_REPORT]"
fi
for file in "$@"; do
  [[ -s $file ]] || fail "$file is missing or empty"
done
carrier_netlist=$(realpath "$1")
carrier_spef=$(realpath "$2")
carrier_report=$(realpath "$3")
top_netlist=$([[ $# -eq 6 ]] && realpath "$4" || true)
top_spef=$([[ $# -eq 6 ]] && realpath "$5" || true)
top_report=$([[ $# -eq 6 ]] && realpath "$6" || true)
for tool in sta yosys verilator iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-2}
capture_ps=${CAPTURE_PS:-941}
level=$([[ -n $top_netlist ]] && echo fortepiano_ifc || echo ifc_carrier)
work=${LOC_DIR:-$root/build/loc/$level}
rm -rf "$work"
mkdir -p "$work/delay" "$work/zero"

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
plusargs=(+capture_ps=$capture_ps)
[[ -n ${LOC_SEED:-} ]] && plusargs+=(+seed=$LOC_SEED)
chains=$([[ -n $top_netlist ]] && echo 9 || echo 8)
for ((chain = 0; chain < chains; chain++)); do
  length=0
  inversions=0
  if ((chain < 8)); then
    copies=$([[ -n $top_netlist ]] && echo 4 || echo 1)
    length=$((copies * $(report_field "$carrier_report" $chain length)))
    inversions=$((copies * $(report_field "$carrier_report" $chain inversions)))
  fi
  if [[ -n $top_netlist ]]; then
    length=$((length + $(report_field "$top_report" $chain length)))
    inversions=$((inversions + $(report_field "$top_report" $chain inversions)))
  fi
  plusargs+=("+length$chain=$length" "+inverted$chain=$inversions")
done
start=$(date +%s)

# Zero-delay run in Verilator
# The netlist with cell models that Yosys builds from the kit's Liberty, the
# clock gates from sim/ and no delays at all. Unknowns start as 0.
source "$root/scripts/kit_cells.sh"
kit_files=$(kit_liberty_files) || fail "the kit's Liberty is incomplete"
libraries=()
for file in $kit_files; do
  libraries+=(--liberty "$file")
done
kit_cell_models "$work/zero/cells.v" "$work/zero/models.log" || fail "no cell models"
copies=()
for netlist in "$carrier_netlist" ${top_netlist:+"$top_netlist"}; do
  copy=$work/zero/netlist${#copies[@]}.v
  grep -Ev '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* \S+ \(\);\s*$' "$netlist" > "$copy"
  copies+=("$copy")
done
defines=()
[[ -n $top_netlist ]] && defines=(+define+LOC_TOP)
# Verilator converts first and compiles after it has exited, since it keeps
# its 4.5 GB for the top while the compilers run.
printf '`verilator_config\nno_inline -module "ifc_carrier"\n' > "$work/zero/control.vlt"
verilator --cc --exe --main --timing -O1 --x-assign 0 --x-initial 0 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN -Wno-ZERODLY \
  --top-module loc_tb --Mdir "$work/zero/obj" -o loc "${defines[@]}" "$work/zero/control.vlt" \
  scripts/loc_tb.sv "${copies[@]}" "$work/zero/cells.v" \
  sim/ICGx1_ASAP7_75t_*.v sim/fakeram_256x128.v sim/fakeram7_256x34.v \
  > "$work/zero/build.log" 2>&1 || { tail -n 20 "$work/zero/build.log"; fail "Verilator conversion, see $work/zero/build.log"; }
make -C "$work/zero/obj" -f Vloc_tb.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
  >> "$work/zero/build.log" 2>&1 || { tail -n 20 "$work/zero/build.log"; fail "compiling the Verilator model, see $work/zero/build.log"; }
(cd "$work/zero" && ./obj/loc "${plusargs[@]}" +record=record.txt > run.log 2>&1) || true
grep -h '^loc:' "$work/zero/run.log" | sed 's/^loc:/loc: zero-delay:/' || true
grep -q '^loc: recorded' "$work/zero/run.log" || fail "the zero-delay run did not finish, see $work/zero/run.log"
echo "loc: zero-delay run done in $(($(date +%s) - start)) s"
records=("$work/zero/record.txt")

# Delay-annotated run in Icarus
# Icarus needed 2.9 GB to build the partition and 28 minutes to annotate it,
# and both grow with the four copies, so the top runs without delays unless
# LOC_SDF=1 asks for them.
sdf=${LOC_SDF:-$([[ -n $top_netlist ]] && echo 0 || echo 1)}
if [[ $sdf == 1 ]]; then

  # Delays
  # OpenSTA writes the SS delays of the extracted netlist: cell arcs from the
  # kit's NLDM tables and wire delays from the SPEF, without OCV derates.
  sdf_settings=(LEVEL=$level PARTITION_NETLIST="$carrier_netlist" PARTITION_SPEF="$carrier_spef"
    SDF="$work/delay/final_ss.sdf")
  [[ -n $top_netlist ]] && sdf_settings+=(TOP_NETLIST="$top_netlist" TOP_SPEF="$top_spef")
  env "${sdf_settings[@]}" sta -no_init -no_splash -threads 1 -exit scripts/loc_sdf.tcl \
    > "$work/delay/sdf.log" 2>&1 || { tail -n 20 "$work/delay/sdf.log"; fail "write_sdf, see $work/delay/sdf.log"; }
  grep '^loc_sdf:' "$work/delay/sdf.log" | sed 's/^loc_sdf:/loc:/'

  # Icarus annotates only cells with specify blocks, so the cells are the
  # kit's own Verilog models, and the SRAMs the project's with a read path.
  netlists=(--netlist "$carrier_netlist")
  [[ -n $top_netlist ]] && netlists+=(--netlist "$top_netlist")
  python3 scripts/loc_prepare.py "${netlists[@]}" --sdf "$work/delay/final_ss.sdf" --top $level \
    --kit "$flow_home/platforms/asap7/verilog/stdcell" \
    --macro sim/fakeram_256x128.v --macro sim/fakeram7_256x34.v --out "$work/delay" \
    || fail "could not prepare the netlist for Icarus"
  defines=()
  [[ -n $top_netlist ]] && defines=(-DLOC_TOP)
  prepared=("$work/delay/netlist0.v")
  [[ -n $top_netlist ]] && prepared+=("$work/delay/netlist1.v")
  iverilog -g2012 -gspecify -DLOC_SDF "${defines[@]}" -s loc_tb -o "$work/delay/loc.vvp" \
    scripts/loc_tb.sv "${prepared[@]}" "$work/delay/cells.v" "$work/delay/macros.v" \
    > "$work/delay/build.log" 2>&1 || { tail -n 20 "$work/delay/build.log"; fail "Icarus build, see $work/delay/build.log"; }
  (cd "$work/delay" && vvp -n loc.vvp "${plusargs[@]}" +sdf=delays.sdf +record=record.txt > run.log 2>&1) || true
  grep -h '^SDF' "$work/delay/run.log" | sort | uniq -c | sed 's/^ */loc: SDF: /' || true
  grep -h '^loc:' "$work/delay/run.log" | sed 's/^loc:/loc: SDF:/' || true
  grep -q '^loc: recorded' "$work/delay/run.log" || fail "the SDF run did not finish, see $work/delay/run.log"
  echo "loc: SDF run done in $(($(date +%s) - start)) s"
  python3 scripts/loc_compare.py "$work/zero/record.txt" "$work/delay/record.txt"
  records+=("$work/delay/record.txt")
else
  echo "loc: no delay-annotated run at $level, so the capture is checked without delays only"
fi

# Expected capture
# Worked out from the Liberty functions, with no simulator.
records_arguments=()
for record in "${records[@]}"; do
  records_arguments+=(--record "$record")
done
python3 scripts/loc_expect.py "${libraries[@]}" --netlist "$carrier_netlist" \
  ${top_netlist:+--netlist "$top_netlist"} --top $level "${records_arguments[@]}"
echo "loc: done in $(($(date +%s) - start)) s"
