#!/usr/bin/env python3
"""Partition timing view with its clock insertion delay folded into the arcs."""

import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
SHIFT = {
    "rising_edge": {"cell_rise": 1, "cell_fall": 1},
    "setup_rising": {"rise_constraint": -1, "fall_constraint": -1},
    "hold_rising": {"rise_constraint": 1, "fall_constraint": 1},
}
TREE_PATHS = ("min_clock_tree_path", "max_clock_tree_path")


def shifted(text, delta):
    def move(match):
        return "%.5f" % (float(match.group(0)) + delta)

    return re.sub(r'"[^"]*"', lambda q: NUMBER.sub(move, q.group(0)), text)


# The register mean that the view writer states beside a view goes with it.
# A view with insertion has every register at that insertion, so its mean is
# the insertion itself.
def clock_file(lib):
    return re.sub(r"\.lib$", "", lib) + "_clock.txt"


def register_mean(source, insertion):
    if insertion:
        return insertion
    try:
        text = open(clock_file(source)).read()
    except FileNotFoundError:
        sys.exit("partition_view: %s has no register mean beside it" % source)
    match = re.search(r"register mean (%s) ps" % NUMBER.pattern, text)
    if not match:
        sys.exit("partition_view: %s states no register mean" % clock_file(source))
    return float(match.group(1))


# The abstract is written from the partition's placement, so its arcs start at
# the clk pin, while its registers sit the tree's insertion delay behind it.
# Clock-to-output and hold arcs gain that delay and setup arcs lose it, as in
# a view written after the tree. Views written after the partition's tree
# carry it already. They are copied with an insertion of 0, which also keeps
# their clock-tree-path arcs as written.
def main():
    if len(sys.argv) != 4:
        sys.exit("usage: partition_view.py ABSTRACT_LIB INSERTION_PS OUTPUT_LIB")
    source, insertion, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    lines = open(source).read().splitlines(keepends=True)

    output = []
    timing_type = None
    table = None
    in_values = False
    counts = {name: 0 for name in list(SHIFT) + list(TREE_PATHS)}
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("timing()") or stripped.startswith("timing ()"):
            timing_type = None
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
        if match:
            timing_type = match.group(1)
            if timing_type in counts:
                counts[timing_type] += 1
        match = re.match(r"(\w+)\s*\(", stripped)
        if match and not in_values and not re.match(r"values|index_\d", match.group(1)):
            table = match.group(1)
        if stripped.startswith("values") or in_values:
            in_values = not stripped.endswith(");")
            if timing_type in TREE_PATHS and table in ("cell_rise", "cell_fall"):
                if insertion:
                    line = re.sub(r'"[^"]*"', '"%.5f"' % insertion, line)
            elif timing_type in SHIFT and table in SHIFT[timing_type]:
                line = shifted(line, SHIFT[timing_type][table] * insertion)
        output.append(line)

    # A view without these arcs is not an abstract of this flow, so stop
    # rather than pass it on unchanged.
    missing = [name for name, count in counts.items() if count == 0]
    if missing:
        sys.exit("partition_view: %s has no %s arcs" % (source, ", ".join(missing)))
    mean = register_mean(source, insertion)
    with open(target, "w") as handle:
        handle.writelines(output)
    with open(clock_file(target), "w") as handle:
        handle.write("clk register mean %.2f ps\n" % mean)
    print("partition_view: %s with %.1f ps of insertion, register mean %.1f ps, %s" % (
        target, insertion, mean, ", ".join("%d %s" % (counts[name], name) for name in counts)))


if __name__ == "__main__":
    main()
