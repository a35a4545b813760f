#!/usr/bin/env bash
# The kit's deck over a window of a few bump pads of the top's GDS
# Usage: scripts/pad_drc.sh [GDS]
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "FAIL: $*" >&2
  exit 1
}

gds=${1:-build/fortepiano_ifc/final.gds}
[ -s "$gds" ] || fail "cannot read $gds"
python=${PYTHON_EXE:-python3}
out=$PWD/build/pad_drc
rm -rf "$out"
mkdir -p "$out"

# The window holds the first six pads at the lower left, four of VDD and two
# of VSS. Its top edge lies between two M8 straps, since a window that cuts a
# via array leaves slivers that break V8.W.1.
"$python" scripts/pad_window.py "$gds" "$out/window.gds" 0 0 70 99.2 || fail "window of $gds"

# The kit's deck asks for 8 threads, and this run keeps to 2.
deck=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/drc/asap7.lydrc
[ -r "$deck" ] || fail "cannot read $deck"
sed 's/^threads(8)/threads(2)/' "$deck" > "$out/deck.lydrc"
klayout -b -r "$out/deck.lydrc" -rd in_gds="$out/window.gds" -rd report_file="$out/window.lyrdb" \
  > "$out/deck.log" 2>&1 || { tail -n 20 "$out/deck.log" >&2; fail "deck"; }

"$python" scripts/pad_rules.py "$out/window.lyrdb"
echo PASS
