#!/usr/bin/env python3
"""Choose the input polarity of each full adder, so that the kit's inverting
adder cells need as few inverters as possible."""

import collections
import json
import math
import random
import sys

# The kit's full adder drives only inverted outputs (CON, SN). Its function is
# self-dual, so fed with inverted inputs it drives true outputs. Each full
# adder is therefore mapped either with true inputs and inverted outputs
# ("true" mode) or with inverted inputs and true outputs ("inverted" mode). An
# inverter is left only where a net runs between two cells that ABC cannot
# restructure (adders, flops, macros, ports) and its driver's polarity differs
# from what a sink needs. Generic logic takes either polarity, since ABC folds
# an inverter into the gate next to it.
#
# A half adder (a full adder with one input tied to 0) maps to the kit's half
# adder in true mode. Its carry is not self-dual, so in inverted mode it maps
# to the full adder with its carry input tied to 1: fed with inverted inputs
# that cell drives the true carry a&b and the true sum a^b. The full adder is
# the larger cell, so a half adder takes inverted mode only where that saves
# an inverter.
TRUE, INVERTED, FREE = 0, 1, 2
HALF_INVERTED_COST = 0.25

FLOP_PREFIXES = ("$_DFF_", "$_DFFE_", "$_SDFF_", "$_SDFFE_", "$_SDFFCE_", "$_ALDFF",
                 "$_DFFSR", "$_DFFSRE", "$_DLATCH")


def is_generic(cell_type):
    return cell_type.startswith("$_") and not cell_type.startswith(FLOP_PREFIXES)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: adder_polarity.py DESIGN.json MODULE SELECTION_FILE")
    design, module_name, selection_file = sys.argv[1:]
    module = json.load(open(design))["modules"][module_name]

    driver = {}
    sinks = collections.defaultdict(list)
    adders = {}

    # Ports
    for port in module["ports"].values():
        for bit in port["bits"]:
            if isinstance(bit, str):
                continue
            if port["direction"] == "input":
                driver[bit] = ("port", None)
            else:
                sinks[bit].append(("port", None))

    # Cells
    for name, cell in module["cells"].items():
        cell_type = cell["type"]
        directions = cell.get("port_directions", {})
        if cell_type == "$fa":
            if int(cell["parameters"]["WIDTH"], 2) != 1:
                sys.exit("adder_polarity: %s is wider than one bit" % name)
            inputs = [cell["connections"][pin][0] for pin in "ABC"]
            # An input tied to 0 makes the cell a half adder
            half = any(bit == "0" for bit in inputs)
            adders[name] = "half" if half else "full"
        for pin, bits in cell["connections"].items():
            direction = directions.get(pin)
            if direction is None:
                sys.exit("adder_polarity: no direction for %s.%s (%s)" % (name, pin, cell_type))
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = (name, pin)
                else:
                    sinks[bit].append((name, pin))

    cell_types = {name: cell["type"] for name, cell in module["cells"].items()}
    mode = {name: TRUE for name in adders}

    def drive_polarity(bit):
        name, pin = driver.get(bit, (None, None))
        if name is None or name == "port":
            return TRUE if name == "port" else FREE
        cell_type = cell_types[name]
        if cell_type == "$fa":
            return INVERTED if mode[name] == TRUE else TRUE
        if cell_type.startswith(FLOP_PREFIXES):
            # The kit's flops drive QN only.
            return INVERTED
        if is_generic(cell_type):
            return FREE
        return TRUE

    def wanted_polarity(name, pin):
        if name == "port":
            return TRUE
        cell_type = cell_types[name]
        if cell_type == "$fa":
            return mode[name]
        if cell_type.startswith(FLOP_PREFIXES):
            # Only a plain flop's data pin reaches the cell; enables and
            # resets become logic ahead of it.
            if cell_type.startswith("$_DFF_") and pin == "D":
                return TRUE
            return FREE
        if is_generic(cell_type):
            return FREE
        return TRUE

    def net_cost(bit):
        wanted = {wanted_polarity(name, pin) for name, pin in sinks[bit]} - {FREE}
        if not wanted:
            return 0
        polarity = drive_polarity(bit)
        if polarity == FREE:
            return 1 if len(wanted) == 2 else 0
        return 1 if wanted - {polarity} else 0

    def adder_nets(name):
        cell = module["cells"][name]
        return [cell["connections"][pin][0] for pin in "ABCXY"
                if not isinstance(cell["connections"][pin][0], str)]

    def own_cost(name):
        if adders[name] == "half" and mode[name] == INVERTED:
            return HALF_INVERTED_COST
        return 0

    def local_cost(name):
        return sum(net_cost(bit) for bit in set(adder_nets(name))) + own_cost(name)

    def total_nets():
        return sum(net_cost(bit) for bit in set(driver) | set(sinks))

    before = total_nets()

    def greedy():
        for sweep in range(20):
            flips = 0
            for name in mode:
                cost = local_cost(name)
                mode[name] ^= 1
                if local_cost(name) < cost:
                    flips += 1
                else:
                    mode[name] ^= 1
            if flips == 0:
                return sweep + 1
        return sweep + 1

    # Greedy flips until no single flip gains
    sweeps = greedy()
    greedy_cost = total_nets()

    # Annealing
    # The greedy flips stop where two adders of a chain would have to flip
    # together, about 340 nets short on the partition. Random flips that may
    # cost a net, fewer as the temperature falls, get past that. The seed is
    # fixed, so the same design gives the same choice.
    generator = random.Random(1)
    names = list(mode)
    steps = 60 * len(names)
    for step in range(steps):
        temperature = 0.6 * (1 - step / steps) + 0.02
        name = names[generator.randrange(len(names))]
        cost = local_cost(name)
        mode[name] ^= 1
        gain = cost - local_cost(name)
        if gain < 0 and generator.random() >= math.exp(gain / temperature):
            mode[name] ^= 1
    sweeps += greedy()

    after = total_nets()
    inverted = sorted(name for name, value in mode.items() if value == INVERTED)
    inverted_halves = sum(1 for name in inverted if adders[name] == "half")
    with open(selection_file, "w") as handle:
        for name in inverted:
            handle.write("%s/%s\n" % (module_name, name))
    halves = sum(1 for kind in adders.values() if kind == "half")
    print("adder_polarity: %d full and %d half adders, %d full and %d half adders take inverted inputs"
          % (len(adders) - halves, halves, len(inverted) - inverted_halves, inverted_halves))
    print("adder_polarity: nets needing an inverter %d before, %d after greedy flips (%d sweeps), %d after annealing"
          % (before, greedy_cost, sweeps, after))


if __name__ == "__main__":
    main()
