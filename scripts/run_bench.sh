#!/usr/bin/env bash
# Builds the fortepiano_ifc testbench with Verilator and runs every bench run.
# Usage: scripts/run_bench.sh [run name ...]
# VCD_WINDOW="start_ns end_ns" runs a traced model instead, and each run then
# dumps the design over that window into build/bench/test_<run>.vcd.
# BENCH_JOBS sets the build's job count (3 by default).
# BENCH_NETLISTS="PARTITION_NETLIST TOP_NETLIST" runs the same bench, runs and
# sleep monitor on the two gate-level netlists instead of the RTL, without
# delays, in build/bench_netlist/.
set -euo pipefail

cd "$(dirname "$0")/.."

build=build/bench
[ -z "${BENCH_NETLISTS:-}" ] || build=build/bench_netlist
mkdir -p "$build"

rtl=(
  sim/fakeram_256x128.v
  sim/fakeram7_256x34.v
  sim/ICGx1_ASAP7_75t_R.v
  rtl/ifc_sync.sv
  rtl/ifc_clock_gate.sv
  rtl/ifc_sram_256x128.sv
  rtl/ifc_sram_256x34.sv
)
for file in rtl/*.sv; do
  case " ${rtl[*]} " in
    *" $file "*) ;;
    *) rtl+=("$file") ;;
  esac
done

# Gate-level netlists
# The cells are the models that Yosys builds from the kit's Liberty, with the
# clock gates from sim/, and the SRAMs are the models that sign-off reads. Tap
# cells have no pins and no model, so their instances are dropped. The bench
# holds scan_en low, as in func.
gate_options=()
if [ -n "${BENCH_NETLISTS:-}" ]; then
  read -r partition_netlist top_netlist extra <<< "$BENCH_NETLISTS"
  if [ -z "${top_netlist:-}" ] || [ -n "${extra:-}" ] || [ ! -s "$partition_netlist" ] || [ ! -s "$top_netlist" ]; then
    echo "BENCH_NETLISTS must name a partition netlist and a top netlist that exist"
    exit 1
  fi
  source scripts/kit_cells.sh
  kit_cell_models "$build/cells.v" "$build/models.log" || exit 1
  grep -Ev '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* \S+ \(\);\s*$' "$partition_netlist" > "$build/partition.v"
  grep -Ev '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* \S+ \(\);\s*$' "$top_netlist" > "$build/top.v"
  printf '`verilator_config\nno_inline -module "ifc_carrier"\n' > "$build/control.vlt"
  rtl=(
    sim/fakeram_256x128.v
    sim/fakeram7_256x34.v
    sim/ICGx1_ASAP7_75t_R.v
    sim/ICGx1_ASAP7_75t_L.v
    sim/ICGx1_ASAP7_75t_SL.v
    "$build/cells.v"
    "$build/partition.v"
    "$build/top.v"
  )
  gate_options=(-Wno-PINMISSING -Wno-MULTIDRIVEN -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
    "$build/control.vlt")
fi

bench=(
  tb/ifc_tb_carrier.sv
  tb/ifc_tb_lookup.sv
  tb/ifc_tb_axil.sv
  tb/fortepiano_ifc_tb.sv
  scripts/sleep_monitor.sv
)

obj=$build/obj
build_log=$build/build.log
trace=()
if [ -n "${VCD_WINDOW:-}" ]; then
  read -r vcd_start_ns vcd_end_ns <<< "$VCD_WINDOW"
  obj=$build/trace_obj
  build_log=$build/trace_build.log

  # Dump window
  # The dump file is opened at the window's start, so the VCD's first time
  # stamp is the start of the window and not time zero. Verilator goes on
  # dumping after $dumpoff, so the end of the window is cut after the run.
  cat > "$build/vcd_window.sv" <<'EOF_SV'
module bench_vcd_window;
  string file_name;
  real start_ns;

  initial begin
    if ($value$plusargs("vcd=%s", file_name)) begin
      void'($value$plusargs("vcd_start_ns=%f", start_ns));
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars;
    end
  end
endmodule

bind fortepiano_ifc_tb bench_vcd_window u_vcd_window ();
EOF_SV

  # Wide buses and register arrays are traced as well. Verilator judges an
  # array's width over all its elements, so the classifier's result queue
  # (16 x 112 bits) needs more than 1024. The bench files stay traced, because
  # turning them off also drops every signal of the top's own scope.
  cat > "$build/trace.vlt" <<'EOF_VLT'
`verilator_config
tracing_off -file "sim/*"
tracing_off -file "*/vcd_window.sv"
EOF_VLT
  trace=(--trace --trace-max-width 4096 --trace-max-array 1024 "$build/trace.vlt" "$build/vcd_window.sv")
fi

command=(verilator --binary --timing -j "${BENCH_JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style
  --timescale 1ns/1ps --top-module fortepiano_ifc_tb
  --Mdir "$obj" -o fortepiano_ifc_tb
  "${gate_options[@]}" "${trace[@]}" "${rtl[@]}" "${bench[@]}")

# Rebuild only when a source, the command or the tool changes
key=$( { verilator --version; echo "${command[*]}"; cat "${rtl[@]}" "${bench[@]}" "${trace[@]:5}"; } | sha256sum)
if [ -x "$obj/fortepiano_ifc_tb" ] && [ "$(cat "$obj/build.key" 2>/dev/null)" = "$key" ]; then
  echo "bench build is current ($obj)"
else
  rm -f "$obj/build.key"
  "${command[@]}" > "$build_log" 2>&1 || {
    tail -n 40 "$build_log"
    echo "bench build failed"
    exit 1
  }
  echo "$key" > "$obj/build.key"
fi

runs=(
  "+test=workload"
  "+test=idle"
  "+test=one_carrier"
  "+test=resets +seed=3 +first_reset=together +verilator+rand+reset+2 +verilator+seed+3"
  "+test=errors +first_reset=axi +verilator+rand+reset+2 +verilator+seed+4"
  "+test=late_channel +first_reset=core +verilator+rand+reset+2 +verilator+seed+6"
  "+test=small_counts +first_reset=core +verilator+rand+reset+2 +verilator+seed+7"
  "+test=modulations"
  "+test=disable +seed=5 +first_reset=axi +verilator+rand+reset+2 +verilator+seed+5"
  "+test=lookups"
  "+test=sleep +first_reset=together +verilator+rand+reset+2 +verilator+seed+8"
  "+test=registers"
)

period_ns=0.941
passed=0
failed=0
start_all=$(date +%s%N)
for run in "${runs[@]}"; do
  test=${run%% *}
  test=${test#+test=}
  if [ $# -gt 0 ] && [[ " $* " != *" $test "* ]]; then
    continue
  fi

  name=${run//+/}
  name=${name// /,}
  log="$build/${name//[=,]/_}.log"
  start=$(date +%s%N)
  vcd="$build/${name//[=,]/_}.vcd"
  window=()
  if [ -n "${VCD_WINDOW:-}" ]; then
    rm -f "$vcd"
    window=("+vcd=$vcd" "+vcd_start_ns=$vcd_start_ns")
  fi
  # shellcheck disable=SC2086
  "$obj/fortepiano_ifc_tb" $run "+period_ns=$period_ns" "${window[@]}" > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  if [ -n "${VCD_WINDOW:-}" ] && [ -f "$vcd" ]; then
    python3 - "$vcd" "$vcd_end_ns" <<'EOF_PY'
import sys

path, end_ps = sys.argv[1], round(float(sys.argv[2]) * 1000)
with open(path, "r+b") as vcd:
    offset = 0
    for line in vcd:
        if line.startswith(b"#") and int(line[1:]) > end_ps:
            break
        offset += len(line)
    vcd.seek(offset)
    vcd.truncate()
    vcd.write(b"#%d\n" % end_ps)
EOF_PY
  fi
  # Verilator's own report after $finish is not part of the bench output
  last=$(sed -e '/^- .*Verilog \$finish/,$d' -e '/^- S i m u l a t i o n/,$d' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "%-24s PASS %6d ms\n" "$name" "$milliseconds"
  else
    failed=$((failed + 1))
    printf "%-24s FAIL %6d ms  see %s\n" "$name" "$milliseconds" "$log"
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /' || true
done

echo "runs took $(( ($(date +%s%N) - start_all) / 1000000 )) ms"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
