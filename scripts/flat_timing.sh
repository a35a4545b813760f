#!/usr/bin/env bash
# Flat timing of the top with its four partition copies, SS and FF, func and shift
# Usage: scripts/flat_timing.sh PARTITION_NETLIST TOP_NETLIST [PARTITION_SPEF... TOP_SPEF]
# With SPEF, give the partition's once for every copy or once for each of
# u_carrier0 to u_carrier3, and the top's last.
set -euo pipefail

fail() {
  echo "FAIL: $*" >&2
  exit 1
}

[ $# -eq 2 ] || [ $# -eq 4 ] || [ $# -eq 7 ] \
  || fail "usage: scripts/flat_timing.sh PARTITION_NETLIST TOP_NETLIST [PARTITION_SPEF... TOP_SPEF]"
inputs=()
for file in "$@"; do
  [ -r "$file" ] && [ -s "$file" ] || fail "cannot read $file"
  inputs+=("$(realpath "$file")")
done

cd "$(dirname "$0")/.."

settings=(PARTITION_NETLIST="${inputs[0]}" TOP_NETLIST="${inputs[1]}")
if [ $# -gt 2 ]; then
  settings+=(PARTITION_SPEF="${inputs[*]:2:$#-3}" TOP_SPEF="${inputs[$# - 1]}")
fi

# One session a corner
# With both corners loaded, OpenSTA mixes their clock latencies, so each
# corner has a session of its own. The two run side by side, or one after the
# other with FLAT_JOBS=1 on a machine short of memory.
logs=build/fortepiano_ifc/logs
mkdir -p "$logs"
corners=(SS FF)
failed=0
wait_corner() {
  local pid=$1 corner=$2
  if ! wait "$pid"; then
    tail -n 20 "$logs/flat_timing_$corner.log" >&2
    echo "FAIL: sta at $corner, see $logs/flat_timing_$corner.log" >&2
    failed=1
  fi
}
jobs=()
for corner in "${corners[@]}"; do
  env "${settings[@]}" CORNER=$corner THREADS=1 \
    sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
    > "$logs/flat_timing_$corner.log" 2>&1 &
  if [ "${FLAT_JOBS:-2}" -lt 2 ]; then
    wait_corner $! $corner
  else
    jobs+=("$!:$corner")
  fi
done
for job in "${jobs[@]}"; do
  wait_corner "${job%%:*}" "${job#*:}"
done
[ $failed -eq 0 ] || exit 1

# Summary
# A session that exits cleanly must still leave one well-formed line for each
# mode. Negative slack or an unconstrained endpoint fails the check.
if [ $# -eq 2 ]; then
  echo "NOTE: ideal-wire timing without parasitics or a clock tree, not a sign-off figure"
else
  grep -h "^PARASITICS" "$logs/flat_timing_SS.log" | sed 's/^PARASITICS /parasitics: /'
fi
for corner in "${corners[@]}"; do
  grep -h "^SCAN_EN $corner " "$logs/flat_timing_$corner.log" | sed 's/^SCAN_EN /scan_en: /' | grep . \
    || fail "no scan_en figure at $corner"
done
cat "$logs/flat_timing_SS.log" "$logs/flat_timing_FF.log" | grep "^TIMING " \
  | awk '
    {
      if (NF != 19 || $4 != "setup_wns" || $10 != "hold_wns" || $16 != "unconstrained" || $18 != "bounded") {
        print "FAIL: cannot parse: " $0
        bad = 1
        next
      }
      for (i = 5; i <= 19; i += 2)
        if ($i !~ /^-?[0-9]+(\.[0-9]+)?$/) {
          print "FAIL: cannot parse: " $0
          bad = 1
          next
        }
      seen[$2 " " $3] = 1
      printf "%-5s %-2s setup WNS %8.1f ps TNS %10.1f ps %6d violating, hold WNS %8.1f ps TNS %10.1f ps %6d violating, %d unconstrained, %d bounded by set_max_delay only\n",
        $2, $3, $5, $7, $9, $11, $13, $15, $17, $19
      if ($5 < 0 || $11 < 0)
        negative = 1
      if ($17 > 0)
        open_ends = 1
    }
    END {
      split("func SS,shift SS,func FF,shift FF", expected, ",")
      for (i = 1; i <= 4; i++)
        if (!(expected[i] in seen)) {
          print "FAIL: no figures for " expected[i]
          bad = 1
        }
      if (negative)
        print "FAIL: negative slack, worst paths in build/fortepiano_ifc/reports/flat_timing_*.txt"
      if (open_ends)
        print "FAIL: unconstrained endpoints, listed in build/fortepiano_ifc/reports/flat_timing_*_unconstrained.txt"
      exit (bad || negative || open_ends)
    }'

echo PASS
