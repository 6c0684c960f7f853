import re
import sys
from collections import Counter

import pya

gds_file = globals().get("gds")
def_file = globals().get("def")
allow_empty = re.compile(globals().get("allow_empty", "^$"))
problems = []


def problem(text):
    problems.append(text)
    if len(problems) <= 10:
        print("views gds: " + text)


def read_def(path):
    cells = Counter()
    die = None
    units = None
    section = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                return cells, [value / units for value in die]
            elif section and line.lstrip().startswith("- "):
                cells[line.split()[2]] += 1
    raise SystemExit("views gds: no units, die area or COMPONENTS section in %s" % path)


if not gds_file or not def_file:
    raise SystemExit("views gds: give -rd gds=FILE -rd def=FILE")
placed, die = read_def(def_file)

layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["pfu"]:
    problem("the top cells are %s, not pfu alone" % ", ".join(tops))
top = layout.cell("pfu")
if top is None:
    print("views gds: FAIL, no cell pfu")
    sys.exit(1)

# OUTLINE
box = top.dbbox()
if box.left < die[0] - 1e-3 or box.bottom < die[1] - 1e-3 or box.right > die[2] + 1e-3 or box.top > die[3] + 1e-3:
    problem("the layout (%s) reaches outside the die (%s)" % (box, die))

# CELLS
# Each cell that the DEF places is placed as often in the GDS, and holds a
# drawn layout unless it is an SRAM abstract.
counted = Counter()
for instance in top.each_inst():
    counted[instance.cell.name] += instance.size()
for master in sorted(placed):
    if counted[master] != placed[master]:
        problem("%s is placed %d times in the GDS and %d times in the DEF" % (master, counted[master], placed[master]))
    cell = layout.cell(master)
    if cell is not None and cell.bbox().empty() and not allow_empty.search(master):
        problem("%s has no layout" % master)
empty = sorted(master for master in placed if layout.cell(master) is not None and layout.cell(master).bbox().empty())

print("views gds: top cell pfu, %.3f x %.3f um, %d cells of %d kinds placed, empty: %s"
      % (box.width(), box.height(), sum(counted[master] for master in placed), len(placed), ", ".join(empty) or "none"))
if problems:
    print("views gds: FAIL, %d problems" % len(problems))
    sys.exit(1)
print("views gds: pass")
