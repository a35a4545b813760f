#!/usr/bin/env bash
# Test of make signoff's chain (flow/signoff.mk) with stub commands.
# Usage: tests/flow/signoff_chain.sh [SIGNOFF_MK]
#
# The file is included by a small Makefile in a scratch folder whose layout
# targets do nothing. Stubs of signoff, openroad and the own-check scripts
# note each call and fail where FAIL_STUB names them. Three cases:
#   none failing      every check and run is called, make signoff exits 0
#   power_ratios      every later check is still called, make signoff fails
#                     and names the check with exit 1
#   signoff           both sign-off runs fail, every own check is still
#                     called, make signoff fails and names both runs
# Prints "signoff chain test: PASSED" or "signoff chain test: FAILED (...)"
# and exits non-zero on a failure.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
mk=${1:-$root/flow/signoff.mk}
[ -s "$mk" ] || { echo "signoff chain test: FAILED (cannot read $mk)"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

mkdir -p "$work/flow" "$work/scripts" "$work/bin"
cp "$mk" "$work/flow/signoff.mk"
cat > "$work/Makefile" <<'EOF'
CARRIER := build/ifc_carrier
TOP := build/fortepiano_ifc
SIGNOFF_CORES := 1
.PHONY: final-carrier abstract-carrier final-top
final-carrier abstract-carrier final-top:
	@true
include flow/signoff.mk
EOF

# A stub notes its name in calls.txt and fails when FAIL_STUB names it.
stub() {
  local file=$1 name=$2
  cat > "$file" <<EOF
#!/usr/bin/env bash
echo "$name" >> "$work/calls.txt"
[ "\${FAIL_STUB:-}" = "$name" ] && exit 1
exit 0
EOF
  chmod +x "$file"
}
for name in power_ratios summed_drop flat_timing scan_shift four_state loc_capture run_bench; do
  stub "$work/scripts/$name.sh" "$name"
done
stub "$work/bin/signoff" signoff
# openroad is called with the Tcl script last; the stub is named after it.
cat > "$work/bin/openroad" <<EOF
#!/usr/bin/env bash
name=\$(basename "\${@: -1}" .tcl)
echo "\$name" >> "$work/calls.txt"
[ "\${FAIL_STUB:-}" = "\$name" ] && exit 1
exit 0
EOF
chmod +x "$work/bin/openroad"

expected="signoff signoff check_floorplan level_figures level_figures power_ratios summed_drop flat_timing scan_shift four_state loc_capture loc_capture run_bench"
failures=()
run_case() {
  local label=$1 fail=$2 want_status=$3
  shift 3
  rm -f "$work/calls.txt"
  rm -rf "$work/build"
  (cd "$work" && PATH="$work/bin:$PATH" FAIL_STUB=$fail make --no-print-directory signoff) \
    > "$work/make_$label.log" 2>&1
  local status=$?
  local calls
  calls=$(sort "$work/calls.txt" 2>/dev/null | tr '\n' ' ')
  local want
  want=$(tr ' ' '\n' <<< "$expected" | sort | tr '\n' ' ')
  if [ "$calls" != "$want" ]; then
    failures+=("$label: calls [$calls] against [$want]")
  fi
  if { [ "$want_status" = 0 ] && [ $status -ne 0 ]; } || { [ "$want_status" != 0 ] && [ $status -eq 0 ]; }; then
    failures+=("$label: make signoff exit $status")
  fi
  local line
  for line in "$@"; do
    grep -qF "$line" "$work/make_$label.log" || failures+=("$label: no line '$line'")
  done
  echo "case $label: make signoff exit $status"
}

run_case none "" 0 "own check signoff-netlist-bench: exit 0" "signoff run of fortepiano_ifc: exit 0"
run_case power_ratios power_ratios 1 "own check signoff-power-ratios: exit 1" \
  "own check signoff-netlist-bench: exit 0"
run_case signoff signoff 1 "signoff run of ifc_carrier: exit 1" "signoff run of fortepiano_ifc: exit 1" \
  "own check signoff-netlist-bench: exit 0"

if [ ${#failures[@]} -eq 0 ]; then
  echo "signoff chain test: PASSED"
  exit 0
fi
for failure in "${failures[@]}"; do
  echo "signoff chain test: FAILED ($failure)"
done
exit 1
