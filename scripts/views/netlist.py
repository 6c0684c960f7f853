#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter

PHYSICAL = ("TAPCELL_*", "FILLER*", "DECAP*")
SUPPLIES = {("VDD", "inout", 1), ("VSS", "inout", 1)}
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$]+)\s*\(")
problems = []


def problem(text):
    problems.append(text)
    print("views netlist: " + text)


def physical(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL)


def read_rtl_ports(path):
    ports = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)$", line.strip())
            if match:
                direction, high, low, name = match.groups()
                ports.add((name, direction, abs(int(high) - int(low)) + 1))
    if not ports:
        raise SystemExit("views netlist: no ports in %s" % path)
    return ports


def read_netlist(path):
    ports = set()
    cells = Counter()
    module = None
    with open(path) as handle:
        for line in handle:
            if module is None:
                match = re.match(r"^\s*module\s+(\S+)", line)
                if match:
                    module = match.group(1).rstrip("(")
                continue
            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high else 1
                ports.add((name, direction, width))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("wire", "assign", "module", "endmodule"):
                cells[match.group(1)] += 1
    if module != "pfu":
        raise SystemExit("views netlist: %s holds module %s, not pfu" % (path, module))
    return ports, cells


def read_def_cells(path):
    cells = Counter()
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif section and line.lstrip().startswith("- "):
                cells[line.split()[2]] += 1
    raise SystemExit("views netlist: no COMPONENTS section in %s" % path)


def compare_ports(label, found, expected):
    for name, direction, width in sorted(expected - found):
        problem("%s lacks %s %s of %d bits" % (label, direction, name, width))
    for name, direction, width in sorted(found - expected):
        problem("%s has %s %s of %d bits, which it should not" % (label, direction, name, width))


def compare_cells(label, found, expected):
    for master in sorted(set(found) | set(expected)):
        if found[master] != expected[master]:
            problem("%s has %d %s, the DEF %d" % (label, found[master], master, expected[master]))


def main():
    parser = argparse.ArgumentParser(description="Compares the netlists with the RTL top's ports and the DEF's cells.")
    parser.add_argument("--rtl-ports", required=True, help="port list of the RTL top")
    parser.add_argument("--sim", required=True, help="netlist for simulation")
    parser.add_argument("--lvs", required=True, help="netlist for LVS")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    rtl = read_rtl_ports(args.rtl_ports)
    sim_ports, sim_cells = read_netlist(args.sim)
    lvs_ports, lvs_cells = read_netlist(args.lvs)
    layout = read_def_cells(args.def_file)

    # PORTS
    compare_ports("the simulation netlist", sim_ports, rtl)
    compare_ports("the LVS netlist", lvs_ports, rtl | SUPPLIES)

    # CELLS
    # Every placed cell is in the LVS netlist, and all but taps, fill and
    # decap are in the simulation netlist.
    functional = Counter({master: count for master, count in layout.items() if not physical(master)})
    compare_cells("the simulation netlist", sim_cells, functional)
    compare_cells("the LVS netlist", lvs_cells, layout)

    print("views netlist: %d RTL ports, %d bits" % (len(rtl), sum(width for _, _, width in rtl)))
    print("views netlist: %s for simulation, %d cells without taps, fill and decap"
          % (args.sim, sum(sim_cells.values())))
    print("views netlist: %s for LVS, %d cells and the supply ports" % (args.lvs, sum(lvs_cells.values())))
    if problems:
        print("views netlist: FAIL, %d problems" % len(problems))
        sys.exit(1)
    print("views netlist: pass")


if __name__ == "__main__":
    main()
