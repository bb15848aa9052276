#!/usr/bin/env python3
"""Routed wires of the top's array clock branch, read from a DEF."""

import argparse
import re
import sys

RULE = "clock_array"
RULE_WIDTH_UM = 0.16
TRUNK_SHARE = 0.90
SPAN_SHARE = 0.90

# Net, trunk layer, the axis its pins span, and its pins
BRANCH = [
    ("clkarray_root_out", "M7", "y", 3),
    ("clkarray_north_out", "M7", "y", 3),
    ("clkarray_south_out", "M7", "y", 3),
    ("clkarray_r0_out", "M6", "x", 3),
    ("clkarray_r1_out", "M6", "x", 3),
    ("clkarray_r2_out", "M6", "x", 3),
    ("clkarray_r3_out", "M6", "x", 3),
]
GATE = "u_array_clock_gate.u_icg"
# The tile's clock pin lies on its north edge, this far from its west edge
TILE_CLOCK_PIN_X = 54.0


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError("no UNITS DISTANCE MICRONS")
    rules = {}
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    if section:
        for name, body in re.findall(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+)\s+WIDTH (\d+)", body)}
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        raise ValueError("no NETS section")
    return int(units.group(1)), rules, nets.group(1)


def net_text(nets, name):
    match = re.search(r"\n\s*- " + re.escape(name) + r" (.*?);", nets, re.S)
    return match.group(1) if match else None


def gate_net(nets):
    match = re.search(r"\n\s*- (\S+) [^;]*\( " + re.escape(GATE) + r" GCLK \)", nets)
    return match.group(1) if match else None


def wire_lengths(body, units):
    """Wire length by layer, in um, from a net's routed segments."""
    lengths = {}
    for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
        match = re.match(r"\s*(\S+)(.*)", statement, re.S)
        layer, rest = match.group(1), match.group(2)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
        previous = None
        for x, y in points:
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            lengths[layer] = lengths.get(layer, 0.0) + length / units
            previous = point
    return lengths


def pin_span(body, axis, placements):
    coordinates = []
    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0]):
        if instance in placements:
            x, y = placements[instance]
            if instance.startswith("u_tile_"):
                x += TILE_CLOCK_PIN_X
            coordinates.append(x if axis == "x" else y)
    return max(coordinates) - min(coordinates) if len(coordinates) > 1 else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        units, rules, nets = read_def(args.def_file)
        with open(args.def_file) as handle:
            components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", handle.read(), re.S)
        if not components:
            raise ValueError("no COMPONENTS section")
    except (OSError, ValueError) as error:
        print(f"ARRAY BRANCH ERROR: {args.def_file}: {error}")
        return 2
    placements = {
        name: (int(x) / units, int(y) / units)
        for name, x, y in re.findall(r"-\s+(\S+)\s+\S+.*?\+ (?:PLACED|FIXED|FIRM) \(\s*(\S+)\s+(\S+)\s*\)",
                                     components.group(1))
    }

    problems = []
    rule = rules.get(RULE)
    if rule is None:
        problems.append(f"no non-default rule {RULE}")
    else:
        for layer in ("M6", "M7"):
            if rule.get(layer, 0) / units < RULE_WIDTH_UM - 1e-6:
                problems.append(f"rule {RULE} gives {layer} {rule.get(layer, 0) / units:.3f} um, not {RULE_WIDTH_UM}")

    branch = list(BRANCH)
    gate = gate_net(nets)
    if gate is None:
        problems.append(f"no net on {GATE}/GCLK")
    else:
        branch.insert(0, (gate, "M7", "y", 2))

    print(f"{'net':28} {'trunk':>5} {'span um':>8} {'trunk um':>9} {'total um':>9} {'share':>6}  rule")
    for name, trunk, axis, pins in branch:
        body = net_text(nets, name)
        if body is None:
            problems.append(f"{name}: missing")
            continue
        pin_count = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", body.split("+")[0]))
        if pin_count != pins:
            problems.append(f"{name}: {pin_count} pins, not {pins}")
        lengths = wire_lengths(body, units)
        total = sum(lengths.values())
        trunk_length = lengths.get(trunk, 0.0)
        span = pin_span(body, axis, placements)
        share = trunk_length / total if total else 0.0
        has_rule = f"+ NONDEFAULTRULE {RULE}" in body
        print(f"{name:28} {trunk:>5} {span:8.1f} {trunk_length:9.1f} {total:9.1f} {share:6.2f}  {'yes' if has_rule else 'no'}")
        if not has_rule:
            problems.append(f"{name}: no {RULE} rule")
        if total == 0:
            problems.append(f"{name}: not routed")
        elif share < TRUNK_SHARE:
            problems.append(f"{name}: {share:.0%} of its wire on {trunk}")
        if trunk_length < SPAN_SHARE * span:
            problems.append(f"{name}: {trunk_length:.1f} um on {trunk} for a {span:.1f} um span")

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"ARRAY BRANCH FAIL: {len(problems)} problems in {len(branch)} nets ({args.def_file})")
        return 1
    print(f"ARRAY BRANCH PASS: {len(branch)} nets on their trunk layers with rule {RULE} ({args.def_file})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
