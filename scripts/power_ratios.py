# Standard-cell power of each load from sign-off's power reports, and the ratios
# python3 scripts/power_ratios.py OUT
import json
import re
import sys

IDLE_LIMIT = 15.0
ONE_LIMIT = 40.0


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{path}: the power check did not run")
    if power.get("status") != "pass":
        fail(f"{path}: the power check reads {power.get('status')}")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: no figure {name}")
    if figures["workload_ns"] <= 0:
        fail(f"{path}: empty activity window")
    window = None
    for note in power.get("notes", []):
        match = re.search(r"activity is counted from ([\d.]+) to ([\d.]+) ns", note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    if window is None:
        fail(f"{path}: no activity window among the notes")
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    if cells <= 0:
        fail(f"{path}: no standard-cell power")
    return {"cells": cells, "total": figures["power_mw"], "window": window,
            "notes": power.get("notes", [])}


out = sys.argv[1]
carrier = {load: read_report(f"{out}/ifc_carrier_{load}/report.json") for load in ("full", "idle")}
top = {load: read_report(f"{out}/fortepiano_ifc_{load}/report.json") for load in ("full", "one", "idle")}

for load in ("full", "idle"):
    if abs(top[load]["window"][0] - carrier[load]["window"][0]) > 1 \
            or abs(top[load]["window"][1] - carrier[load]["window"][1]) > 1:
        fail(f"the {load} runs of the two levels count different windows")

# The busy copy's window must last as long as the one-carrier run's.
length = {load: top[load]["window"][1] - top[load]["window"][0] for load in top}
if abs(length["one"] - length["full"]) > 1:
    fail(f"the one-carrier window lasts {length['one']:.1f} ns and the full-load window {length['full']:.1f} ns")

# Copy 0 stands for every copy. In the one-carrier run carrier 0 takes the
# workload's vectors 173 ns later and carriers 1 to 3 sleep with their clocks
# gated, as in the idle run.
copies = {
    "full": 4 * carrier["full"]["cells"],
    "one": carrier["full"]["cells"] + 3 * carrier["idle"]["cells"],
    "idle": 4 * carrier["idle"]["cells"],
}
total = {load: copies[load] + top[load]["cells"] for load in copies}

names = {"full": "full load", "one": "one carrier", "idle": "idle"}
for load in ("full", "one", "idle"):
    start, end = top[load]["window"]
    print(f"{names[load]:<12} {total[load]:8.3f} mW standard cells: partitions {copies[load]:.3f} mW, "
          f"top {top[load]['cells']:.3f} mW, {start:.1f} to {end:.1f} ns")

idle = 100 * total["idle"] / total["full"]
one = 100 * total["one"] / total["full"]
print(f"idle {idle:.1f}% of full load (limit {IDLE_LIMIT:.0f}%)")
print(f"one carrier {one:.1f}% of full load (limit {ONE_LIMIT:.0f}%)")
failed = False
if idle > IDLE_LIMIT:
    print(f"FAIL: idle power above {IDLE_LIMIT:.0f}% of full load")
    failed = True
if one > ONE_LIMIT:
    print(f"FAIL: one-carrier power above {ONE_LIMIT:.0f}% of full load")
    failed = True
if not failed:
    print("PASS")
sys.exit(1 if failed else 0)
