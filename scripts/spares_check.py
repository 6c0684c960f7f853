#!/usr/bin/env python3
"""Spare-cell check: the spares in a DEF against the plan and their placement.

    spares_check.py PLAN FINAL_DEF PLACED [--in-use NAME ...] [--table FILE]

Fails unless
  - every spare that PLAN describes stands in FINAL_DEF with its master, and no
    other cell is named spare_*;
  - each spare is fixed, and at the place and orientation it had in PLACED,
    the list (name, master, x, y, orientation, pin=net ...) that the stage
    that placed them wrote;
  - each spare is unused: its inputs are on its cluster's tie nets (spare_C_hi
    and spare_C_lo) and its outputs on no net, and each tie cell drives its own
    net; no pin that was tied in PLACED is left on no net. Spares named after --in-use are the ones that a metal-only patch took
    into use: each must be in use, and the rest unused.

Counts by kind and by cluster group go to stdout and, with --table, to FILE.
A DEF it cannot read, or a plan line it does not know, fails the check.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict


def read_plan(path):
    cells, ties, clusters = [], {}, []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == 'cell' and len(fields) == 4:
            cells.append((fields[1], fields[2]))
        elif fields[0] == 'tie' and len(fields) == 3:
            ties['tie' + fields[1]] = fields[2]
        elif fields[0] == 'grid' and len(fields) == 4:
            band, rows, columns = fields[1], int(fields[2]), int(fields[3])
            clusters += [('grid ' + band, '%s%d_%02d' % (band[0], r, c)) for r in range(rows) for c in range(columns)]
        elif fields[0] == 'near' and len(fields) == 4:
            name, count = fields[1], int(fields[2])
            clusters += [('near ' + name, '%s_%d' % (name, k + 1)) for k in range(count)]
        else:
            sys.exit('SPARES FAIL: %s line %d cannot be read: %s' % (path, number, line))
    if not cells or sorted(ties) != ['tiehi', 'tielo'] or not clusters:
        sys.exit('SPARES FAIL: %s names no cells, no clusters or not both ties' % path)
    return cells + sorted(ties.items()), clusters


COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)(.*?)(?:;|$)')
PLACE = re.compile(r'\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
PIN = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def read_def(path, nets_too):
    """Spare components (name -> master, status, x, y, orient) and, with
    nets_too, the nets of their pins ((inst, pin) -> net)."""
    components, pins = {}, {}
    section = None
    count = 0
    net = None
    try:
        handle = open(path)
    except OSError as error:
        sys.exit('SPARES FAIL: cannot read %s: %s' % (path, error))
    with handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                section = 'components'
                continue
            if line.startswith('END COMPONENTS'):
                section = None
                continue
            if line.startswith('NETS'):
                if not nets_too:
                    break
                section = 'nets'
                continue
            if line.startswith('END NETS'):
                break
            if section == 'components':
                count += 1
                if 'spare_' not in line:
                    continue
                match = COMPONENT.match(line)
                if not match:
                    sys.exit('SPARES FAIL: %s: cannot read component line: %s' % (path, line.strip()))
                name, master, rest = match.groups()
                if not name.startswith('spare_'):
                    continue
                place = PLACE.search(rest)
                if not place:
                    sys.exit('SPARES FAIL: %s: %s has no placement' % (path, name))
                status, x, y, orient = place.groups()
                components[name] = (master, status, int(x), int(y), orient)
            elif section == 'nets':
                stripped = line.strip()
                if stripped.startswith('- '):
                    net = stripped.split()[1]
                if net is None:
                    continue
                if 'spare_' in line:
                    for inst, pin in PIN.findall(line):
                        if inst.startswith('spare_'):
                            pins[(inst, pin)] = net
                if stripped.endswith(';'):
                    net = None
    if not count:
        sys.exit('SPARES FAIL: %s has no COMPONENTS section' % path)
    return components, pins


def read_placed(path):
    """The placement list: name -> (master, 'FIXED', x, y, orient) and
    (inst, pin) -> net."""
    components, pins = {}, {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit('SPARES FAIL: cannot read %s: %s' % (path, error))
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 5 or not fields[2].lstrip('-').isdigit() or not fields[3].lstrip('-').isdigit():
                sys.exit('SPARES FAIL: %s line %d cannot be read' % (path, number))
            name, master, x, y, orient = fields[:5]
            orient = {'R0': 'N', 'MX': 'FS', 'MY': 'FN', 'R180': 'S'}.get(orient, orient)
            components[name] = (master, 'FIXED', int(x), int(y), orient)
            for item in fields[5:]:
                pin, _, net = item.partition('=')
                if not net:
                    sys.exit('SPARES FAIL: %s line %d: cannot read %s' % (path, number, item))
                pins[(name, pin)] = net
    if not components:
        sys.exit('SPARES FAIL: %s lists no spare' % path)
    return components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('plan')
    parser.add_argument('final_def')
    parser.add_argument('placed')
    parser.add_argument('--in-use', nargs='*', default=[])
    parser.add_argument('--table')
    args = parser.parse_args()

    kinds, clusters = read_plan(args.plan)
    final, pins = read_def(args.final_def, True)
    placed, placed_pins = read_placed(args.placed)
    faults = []

    expected = {}
    for group, cluster in clusters:
        for kind, master in kinds:
            expected['spare_%s_%s' % (cluster, kind)] = (group, cluster, kind, master)

    counts = Counter()
    groups = defaultdict(set)
    for name, (group, cluster, kind, master) in sorted(expected.items()):
        if name not in final:
            faults.append('%s is missing' % name)
            continue
        have, status, x, y, orient = final[name]
        if have != master:
            faults.append('%s is %s, not %s' % (name, have, master))
            continue
        if status != 'FIXED':
            faults.append('%s is %s, not FIXED' % (name, status))
        if name not in placed:
            faults.append('%s is not in the placement list' % name)
        elif placed[name][2:] != (x, y, orient) or placed[name][0] != have:
            faults.append('%s moved or changed from %s %s to %s %s' % (
                name, placed[name][0], placed[name][2:], have, (x, y, orient)))
        counts[kind] += 1
        groups[group].add(cluster)
    for name in sorted(set(final) - set(expected)):
        faults.append('%s is not in the plan' % name)

    # Use: each pin of a spare on its cluster's tie nets or on none.
    in_use = set()
    by_inst = defaultdict(dict)
    for (inst, pin), net in pins.items():
        by_inst[inst][pin] = net
    for name, (group, cluster, kind, master) in expected.items():
        if name not in final:
            continue
        ties = {'spare_%s_hi' % cluster, 'spare_%s_lo' % cluster}
        connected = by_inst.get(name, {})
        if kind in ('tiehi', 'tielo'):
            own = 'spare_%s_%s' % (cluster, kind[3:])
            if list(connected.values()) != [own]:
                in_use.add(name)
        elif any(net not in ties for net in connected.values()):
            in_use.add(name)
        # A pin that was tied when placed is on some net still.
        for (inst, pin) in placed_pins:
            if inst == name and pin not in connected:
                faults.append('%s pin %s is on no net' % (name, pin))
    allowed = set(args.in_use)
    for name in sorted(in_use - allowed):
        faults.append('%s is in use: %s' % (name, ', '.join('%s=%s' % item for item in sorted(by_inst[name].items()))))
    for name in sorted(allowed - in_use):
        faults.append('%s should be in use and is not' % name)
    lines = ['kind master count']
    lines += ['%s %s %d' % (kind, master, counts[kind]) for kind, master in kinds]
    lines.append('group clusters cells')
    for group in sorted({group for group, _ in clusters}):
        lines.append('%s %d %d' % (group.replace(' ', ':'), len(groups[group]), len(groups[group]) * len(kinds)))
    total = sum(counts.values())
    lines.append('total %d clusters %d cells, %d in use' % (len({c for _, c in clusters}), total, len(in_use)))
    print('\n'.join('spares: ' + line for line in lines))
    if args.table:
        with open(args.table, 'w') as table:
            table.write('# Generated by scripts/spares_check.py from %s\n' % args.final_def)
            table.write('\n'.join(lines) + '\n')
    if faults:
        for fault in faults[:40]:
            print('SPARES FAIL: ' + fault)
        if len(faults) > 40:
            print('SPARES FAIL: %d more' % (len(faults) - 40))
        sys.exit(1)
    print('SPARES PASS: %d spares in %d clusters as planned, fixed where they were placed, %d in use as allowed' % (
        total, len({c for _, c in clusters}), len(in_use)))


if __name__ == '__main__':
    main()
