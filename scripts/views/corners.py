#!/usr/bin/env python3
"""Holds the three timing views to the order of their corners.

Each view must be written in a session that has its own corner loaded alone:
with several corners loaded, the fast view can take the slow corner's delays,
which hides hold misses at the chip's top. So every delay table of the fast
view (the clock-to-output arcs, the combinational arcs and the clock tree
paths) must lie below the same table of the typical view, and that one below
the slow view's, each by at least MARGIN of the slower table's mean. The three
views must hold the same arcs. Usage:

    corners.py SLOW.lib TYPICAL.lib FAST.lib
"""
import re
import sys

MARGIN = 0.05
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "min_clock_tree_path", "max_clock_tree_path"}
DELAY_TABLES = ("cell_rise", "cell_fall")


def tables(path):
    """Returns {(pin, n, related_pin, timing_type, table): mean value} for the delay tables."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    pin = None
    count = {}
    timing = None
    table = None
    values = ""
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match and timing is None:
            pin = match.group(1)
            continue
        if stripped.startswith("timing()"):
            count[pin] = count.get(pin, 0) + 1
            timing = {"n": count[pin], "related_pin": "", "timing_type": "combinational"}
            continue
        if timing is None:
            continue
        match = re.match(r"(related_pin|timing_type)\s*:\s*\"?([^\";]+)\"?\s*;", stripped)
        if match and table is None:
            timing[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(\w+)\s*\(\s*[\w ]*\)\s*\{", stripped)
        if match and table is None:
            table = match.group(1)
            values = ""
            continue
        if table is not None:
            if stripped.startswith("}"):
                if table in DELAY_TABLES and timing["timing_type"] in DELAY_TYPES:
                    numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values)]
                    if not numbers:
                        raise ValueError(f"{path}: empty {table} table on {pin}")
                    key = (pin, timing["n"], timing["related_pin"], timing["timing_type"], table)
                    found[key] = sum(numbers) / len(numbers)
                table = None
            else:
                values += " " + re.sub(r"^values\s*\(", "", stripped)
            continue
        if stripped.startswith("}"):
            timing = None
    return found


def main(argv):
    if len(argv) != 4:
        print(__doc__)
        return 2
    names = ("slow", "typical", "fast")
    views = {}
    for name, path in zip(names, argv[1:]):
        try:
            views[name] = tables(path)
        except (OSError, ValueError) as error:
            print(f"views corners: cannot read the {name} view: {error}")
            return 1
        print(f"views corners: {name} view {path} has {len(views[name])} delay tables")
    problems = 0
    if not views["slow"]:
        print("views corners: the slow view has no delay table")
        problems += 1
    for name in names[1:]:
        if set(views[name]) != set(views["slow"]):
            missing = sorted(set(views["slow"]) ^ set(views[name]))
            print(f"views corners: the {name} and slow views differ in {len(missing)} arcs, first {missing[0]}")
            problems += 1
    for faster, slower in (("typical", "slow"), ("fast", "typical")):
        bad = [key for key in views[faster] if key in views[slower]
               and views[faster][key] > (1 - MARGIN) * views[slower][key]]
        if bad:
            key = bad[0]
            print(f"views corners: {faster} is not faster than {slower} on {len(bad)} of {len(views[faster])} delay "
                  f"tables, first {key[0]} from {key[2]} ({key[3]}, {key[4]}): "
                  f"{views[faster][key]:.1f} against {views[slower][key]:.1f} ps")
            problems += 1
        else:
            ratios = [views[faster][k] / views[slower][k] for k in views[faster] if views[slower].get(k, 0) > 0]
            print(f"views corners: {faster} is faster than {slower} on every delay table "
                  f"(mean ratio {sum(ratios) / len(ratios):.2f}, largest {max(ratios):.2f})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
