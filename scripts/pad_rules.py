# Markers of a deck's report, by rule, and a failure for any
# $PYTHON_EXE scripts/pad_rules.py REPORT.lyrdb

import sys

import klayout.rdb as rdb

report = rdb.ReportDatabase("")
report.load(sys.argv[1])
rules = [category.name() for category in report.each_category()]
if not rules:
    sys.exit(f"FAIL: no rule ran in {sys.argv[1]}")
markers = {}
for item in report.each_item():
    rule = report.category_by_id(item.category_id()).name()
    markers[rule] = markers.get(rule, 0) + 1
print(f"{len(rules)} rules ran, {sum(markers.values())} markers")
for rule, count in sorted(markers.items()):
    print(f"  {rule} {count}")
if markers:
    sys.exit("FAIL: the pad window has markers")
