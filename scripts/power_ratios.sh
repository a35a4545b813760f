#!/usr/bin/env bash
# Idle and one-carrier standard-cell power against full load, an estimate from placed netlists
# Usage: scripts/power_ratios.sh PARTITION_DB TOP_DB PARTITION_SS_LIB
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "FAIL: $*" >&2
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/power_ratios.sh PARTITION_DB TOP_DB PARTITION_SS_LIB"
partition_db=$1
top_db=$2
partition_lib=$3
for file in "$partition_db" "$top_db" "$partition_lib"; do
  [ -r "$file" ] || fail "cannot read $file"
done

out=build/power
mkdir -p "$out"
period_ns=0.941
slice_ns=${SLICE_NS:-4000}
runs=(workload one_carrier idle)

# Windows of the plain bench runs
scripts/run_bench.sh "${runs[@]}" > "$out/bench.log" 2>&1 || {
  cat "$out/bench.log"
  fail "bench runs"
}
figure() {
  local value
  value=$(awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "build/bench/test_$1.log")
  [ -n "$value" ] || fail "no FIGURE $2 in build/bench/test_$1.log"
  echo "$value"
}

# A load slice straddles the start of symbol 3 and splits its length in the
# proportion of symbols 0 to 2 against symbol 3, so it weighs the projection
# as the full window does. Idle takes the middle of its window.
declare -A window
for run in workload one_carrier; do
  window[$run]=$(awk -v start="$(figure $run full_load_start_ns)" -v end="$(figure $run full_load_end_ns)" \
    -v symbol3="$(figure $run sym3_start_ns)" -v slice="$slice_ns" 'BEGIN {
      if (slice > end - start) slice = end - start
      before = slice * (symbol3 - start) / (end - start)
      printf "%.3f %.3f", symbol3 - before, symbol3 - before + slice }')
done
window[idle]=$(awk -v start="$(figure idle idle_start_ns)" -v end="$(figure idle idle_end_ns)" \
  -v slice="$slice_ns" 'BEGIN {
    if (slice > end - start) slice = end - start
    middle = (start + end) / 2
    printf "%.3f %.3f", middle - slice / 2, middle + slice / 2 }')

# Traced runs and activity tables
scopes=(fortepiano_ifc_tb.dut)
for copy in 0 1 2 3; do
  scopes+=("fortepiano_ifc_tb.dut.u_carrier$copy")
done
for run in "${runs[@]}"; do
  echo "$run: VCD window ${window[$run]} ns"
  VCD_WINDOW="${window[$run]}" scripts/run_bench.sh "$run" > "$out/trace_$run.log" 2>&1 || {
    cat "$out/trace_$run.log"
    fail "traced run $run"
  }
  [ -s "build/bench/test_$run.vcd" ] || fail "no VCD from the traced run $run"

  # OpenSTA's VCD reader stops on a real value, and the bench's own time
  # variables are reals, so they are left out of the copy read here.
  vcd=$out/$run.vcd
  sed -e '/^ *\$var real /d' -e '/^r/d' "build/bench/test_$run.vcd" > "$vcd"

  python3 - "$vcd" "$period_ns" "$out/$run" "${scopes[@]}" <<'EOF_PY' || fail "activity tables of $run"
import re
import sys

vcd_path, period_ns, output_prefix = sys.argv[1], float(sys.argv[2]), sys.argv[3]
scopes = sys.argv[4:]

# Declarations
# A variable goes to the deepest listed scope that holds it, so the top's
# table leaves out the partition copies. Array elements and bus bits take the
# netlist's names, for example u_ingest.product[0][3].
signals = {}
arrays = {}
path = []
timescale_ps = None
with open(vcd_path) as vcd:
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip() or next(vcd).strip()
            number, unit = re.match(r"(\d+)\s*(\w+)", text).groups()
            timescale_ps = int(number) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[unit]
        elif words[0] == "$var":
            width, identifier, name = int(words[2]), words[3], words[4]
            name = re.sub(r"\((\d+)\)", r"[\1]", name)
            if len(words) > 6 and words[5].startswith("["):
                high, low = (int(value) for value in words[5][1:-1].split(":"))
                step = 1 if high >= low else -1
                names = [f"{name}[{low + step * bit}]" for bit in range(width)]
            else:
                names = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
            full = ".".join(path)
            owner = max((scope for scope in scopes if full == scope or full.startswith(scope + ".")),
                        key=len, default=None)
            if owner is None:
                continue
            relative = full[len(owner) + 1:]
            prefix = relative + "." if relative else ""
            signals.setdefault(identifier, []).append((owner, [prefix + bit_name for bit_name in names]))
            element = re.match(r"(.*?)((?:\[\d+\])+)$", name)
            if element:
                indices = tuple(int(index) for index in re.findall(r"\d+", element.group(2)))
                arrays.setdefault((owner, prefix + element.group(1)), []).append((indices, identifier))
        elif words[0] == "$enddefinitions":
            break
    if timescale_ps is None:
        sys.exit(f"no timescale in {vcd_path}")

    # Value changes
    # Bit 0 of a value is the rightmost character of its binary string.
    width_of = {identifier: len(entries[0][1]) for identifier, entries in signals.items()}
    toggles = {identifier: [0] * width for identifier, width in width_of.items()}
    high = {identifier: [0] * width for identifier, width in width_of.items()}
    value = {}
    changed_at = {}
    start = None
    time = 0

    def update(identifier, new):
        old = value.get(identifier)
        if old is not None:
            elapsed = time - changed_at[identifier]
            bits = old
            while bits:
                lowest = bits & -bits
                high[identifier][lowest.bit_length() - 1] += elapsed
                bits ^= lowest
            bits = old ^ new
            while bits:
                lowest = bits & -bits
                toggles[identifier][lowest.bit_length() - 1] += 1
                bits ^= lowest
        value[identifier] = new
        changed_at[identifier] = time

    for line in vcd:
        first = line[:1]
        if first == "#":
            time = int(line[1:])
            if start is None:
                start = time
        elif first in ("0", "1", "x", "z", "X", "Z"):
            identifier = line[1:].strip()
            if identifier in width_of:
                update(identifier, 1 if first == "1" else 0)
        elif first == "b":
            bits, identifier = line[1:].split()
            if identifier in width_of:
                update(identifier, int(re.sub(r"[xzXZ]", "0", bits), 2))

if start is None or time <= start:
    sys.exit(f"no value changes in {vcd_path}")
for identifier in list(value):
    update(identifier, value[identifier])

# Transitions per clk cycle and duty of each bit
cycles = (time - start) * timescale_ps / (period_ns * 1e3)
counts = {scope: 0 for scope in scopes}
files = {scope: open(f"{output_prefix}.{scope.split('.')[-1]}.activity", "w") for scope in scopes}
for identifier, entries in signals.items():
    if identifier not in value:
        continue
    for owner, names in entries:
        for bit, name in enumerate(names):
            duty = high[identifier][bit] / (time - start)
            files[owner].write(f"{name} {toggles[identifier][bit] / cycles:.6g} {duty:.4g}\n")
            counts[owner] += 1

# Synthesis may store an array as one flat vector or as wider rows, so every
# array bit is also listed by its flat position, elements in index order and
# each element from its lowest bit (u_chn_buffer.entry#100).
for (owner, base), elements in arrays.items():
    flat = 0
    for _, identifier in sorted(elements):
        for bit in range(width_of[identifier]):
            if identifier in value:
                duty = high[identifier][bit] / (time - start)
                files[owner].write(f"{base}#{flat} {toggles[identifier][bit] / cycles:.6g} {duty:.4g}\n")
            flat += 1
for handle in files.values():
    handle.close()
missing = [scope for scope, count in counts.items() if count == 0]
if missing:
    sys.exit(f"no signal of {', '.join(missing)} in {vcd_path}")
print(f"  {cycles:.0f} cycles traced, signals per scope: "
      + ", ".join(f"{scope.split('.')[-1]} {count}" for scope, count in counts.items()))
EOF_PY
done

# Clock of each partition copy
# The top's carrier gates must stop a sleeping carrier's clk, and OpenSTA
# takes a clock pin's activity from the VCD, so the idle tables are checked
# before any power is believed.
clock_activity() {
  local value
  value=$(awk '$1 == "clk" { print $2 }' "$out/$1.$2.activity")
  [ -n "$value" ] || fail "no clk in $out/$1.$2.activity"
  echo "$value"
}
for run in "${runs[@]}"; do
  line="$run: clk transitions per cycle, top $(clock_activity "$run" dut)"
  for copy in 0 1 2 3; do
    line+=", u_carrier$copy $(clock_activity "$run" "u_carrier$copy")"
  done
  echo "$line"
done
for copy in 0 1 2 3; do
  awk -v value="$(clock_activity idle "u_carrier$copy")" 'BEGIN { exit !(value == 0) }' \
    || fail "u_carrier$copy clk toggles in idle, so its carrier gate is open"
done

# Power of each level under every run
# One partition session a run, three at a time, and the top after them.
jobs=()
for run in "${runs[@]}"; do
  cases=()
  for copy in 0 1 2 3; do
    cases+=("$run" "$out/$run.vcd" "fortepiano_ifc_tb/dut/u_carrier$copy"
      "$out/$run.u_carrier$copy.activity")
  done
  LEVEL=ifc_carrier DATABASE=$partition_db CASES="${cases[*]}" THREADS=1 \
    openroad -no_init -exit scripts/power_ratios.tcl > "$out/partition_$run.log" 2>&1 &
  jobs+=($!)
done
for index in "${!runs[@]}"; do
  wait "${jobs[$index]}" || {
    tail -n 20 "$out/partition_${runs[$index]}.log"
    fail "partition power under ${runs[$index]}"
  }
done

cases=()
for run in "${runs[@]}"; do
  cases+=("$run" "$out/$run.vcd" "fortepiano_ifc_tb/dut" "$out/$run.dut.activity")
done
LEVEL=fortepiano_ifc DATABASE=$top_db PARTITION_LIBERTY=$partition_lib CASES="${cases[*]}" THREADS=1 \
  openroad -no_init -exit scripts/power_ratios.tcl > "$out/top.log" 2>&1 || {
  tail -n 20 "$out/top.log"
  fail "top power"
}
cat "$out/top.log" "$out/partition_"*.log | grep "^POWER" > "$out/power.txt"
[ "$(wc -l < "$out/power.txt")" -eq 15 ] || fail "expected 15 POWER lines, see $out/power.txt"
sed 's/^POWER /  /' "$out/power.txt"

# Ratios
awk -v idle_limit=15 -v one_limit=40 '
  {
    total[$2] += $11
    leakage[$2] += $9
    ports[$2] += $14
    flops[$2] += $16
    all_flops[$2] += $18
    nets[$2] += $20
  }
  END {
    if (total["workload"] <= 0) {
      print "FAIL: no full-load power"
      exit 1
    }
    split("workload one_carrier idle", order)
    for (i = 1; i <= 3; i++) {
      run = order[i]
      printf "%-12s %8.3f mW standard cells, leakage %6.3f mW, annotated %d ports, %d of %d flops, %d net drivers\n",
        run, total[run], leakage[run], ports[run], flops[run], all_flops[run], nets[run]
    }
    idle = 100 * total["idle"] / total["workload"]
    one = 100 * total["one_carrier"] / total["workload"]
    printf "idle %.1f%% of full load (limit %d%%)\n", idle, idle_limit
    printf "one carrier %.1f%% of full load (limit %d%%)\n", one, one_limit
    failed = 0
    if (idle > idle_limit) {
      print "FAIL: idle power above " idle_limit "% of full load"
      failed = 1
    }
    if (one > one_limit) {
      print "FAIL: one-carrier power above " one_limit "% of full load"
      failed = 1
    }
    if (!failed)
      print "PASS"
    exit failed
  }' "$out/power.txt"
