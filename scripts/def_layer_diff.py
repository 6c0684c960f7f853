#!/usr/bin/env python3
"""Which layers a metal-only change touched: compares two routed DEFs.

    def_layer_diff.py BASE_DEF NEW_DEF [--table FILE]

Every routed wire of NETS and SPECIALNETS is cut into its straight segments
and patches (by metal layer) and its vias (by cut layer), and each net's set is compared. Prints,
for each layer and via that differs, the segments removed and added and the
nets they belong to, and fails if the components (cells and fill) differ,
since a metal-only change keeps them, or if either file cannot be read.
"""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'\(|\)|[^\s()]+')


VIA = re.compile(r'(?i)via(\d)_?(\d)')


def wires(tokens):
    """Segments (layer, x0, y0, x1, y1), patches and vias (by cut layer) of
    one net's routing. After a via the wire goes on in the via's other metal."""
    shapes = set()
    layer = None
    last = None
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ('ROUTED', 'FIXED', 'COVER', 'NEW'):
            layer = tokens[i + 1]
            last = None
            i += 2
            # A special net's wire width follows its layer.
            if i < len(tokens) and re.fullmatch(r'\d+', tokens[i]):
                i += 1
            continue
        if token == '+':
            if i + 1 < len(tokens) and tokens[i + 1] in ('SHAPE', 'MASK'):
                i += 3
                continue
            layer = None
            last = None
            i += 1
            continue
        if token == ';':
            layer = None
            last = None
            i += 1
            continue
        if layer is None:
            i += 1
            continue
        if token == 'RECT':
            j = tokens.index(')', i)
            shapes.add((layer, 'rect', last, tuple(tokens[i + 2:j])))
            i = j + 1
            continue
        if token == 'MASK':
            i += 2
            continue
        if token == 'TAPER':
            i += 1
            continue
        if token == 'TAPERRULE':
            i += 2
            continue
        if token == '(':
            j = tokens.index(')', i)
            values = tokens[i + 1:j]
            if len(values) >= 2:
                x = last[0] if values[0] == '*' else int(values[0])
                y = last[1] if values[1] == '*' else int(values[1])
                if last is not None and (x, y) != last:
                    shapes.add((layer, min(last, (x, y)), max(last, (x, y))))
                last = (x, y)
            i = j + 1
            continue
        via = VIA.match(token)
        if via and last is not None:
            low, high = sorted(int(v) for v in via.groups())
            shapes.add(('V%d' % low, token, last))
            if layer == 'M%d' % low:
                layer = 'M%d' % high
            elif layer == 'M%d' % high:
                layer = 'M%d' % low
            i += 1
            continue
        sys.exit('DIFF FAIL: cannot read the wire token %s' % token)
    return shapes


def read_def(path):
    components = []
    nets = {}
    section = None
    text = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit('DIFF FAIL: cannot read %s: %s' % (path, error))
    with handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ''
            if head in ('COMPONENTS', 'NETS', 'SPECIALNETS') and section is None:
                section = head
                continue
            if head == 'END' and section is not None:
                if text:
                    sys.exit('DIFF FAIL: %s: %s ends inside a statement' % (path, section))
                section = None
                continue
            if section is None:
                continue
            text.append(line)
            if not line.rstrip().endswith(';'):
                continue
            statement = ''.join(text)
            text = []
            if section == 'COMPONENTS':
                components.append(' '.join(statement.split()))
                continue
            tokens = TOKEN.findall(statement)
            if len(tokens) < 2 or tokens[0] != '-':
                sys.exit('DIFF FAIL: %s: cannot read %s' % (path, statement[:80]))
            nets[(section, tokens[1])] = wires(tokens[2:])
    if not components or not nets:
        sys.exit('DIFF FAIL: %s has no components or no nets' % path)
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('base')
    parser.add_argument('new')
    parser.add_argument('--table')
    args = parser.parse_args()
    base_components, base = read_def(args.base)
    new_components, new = read_def(args.new)

    removed = defaultdict(int)
    added = defaultdict(int)
    nets = defaultdict(set)
    for key in set(base) | set(new):
        old, now = base.get(key, set()), new.get(key, set())
        for shape in old - now:
            removed[shape[0]] += 1
            nets[shape[0]].add(key)
        for shape in now - old:
            added[shape[0]] += 1
            nets[shape[0]].add(key)
    lines = ['layer removed added nets']
    for layer in sorted(nets):
        special = sum(1 for section, _ in nets[layer] if section == 'SPECIALNETS')
        lines.append('%s %d %d %d%s' % (layer.replace(' ', ':'), removed[layer], added[layer], len(nets[layer]),
                                         ' (%d special)' % special if special else ''))
    changed = len({key for keys in nets.values() for key in keys})
    lines.append('nets changed %d of %d' % (changed, len(set(base) | set(new))))
    same = base_components == new_components
    lines.append('components %s (%d and %d)' % ('identical' if same else 'DIFFER', len(base_components), len(new_components)))
    print('\n'.join('diff: ' + line for line in lines))
    if args.table:
        with open(args.table, 'w') as table:
            table.write('# Generated by scripts/def_layer_diff.py from %s and %s\n' % (args.base, args.new))
            table.write('\n'.join(lines) + '\n')
    if not same:
        print('DIFF FAIL: the components differ, so the change is not metal-only')
        sys.exit(1)


if __name__ == '__main__':
    main()
