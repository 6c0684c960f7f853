#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOLERANCE = 0.0005
problems = []


def problem(text):
    problems.append(text)
    print("views pins: " + text)


def read_pin_file(path):
    order = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit("views pins: %s line %d is not 'edge layer name'" % (path, number))
            order.append(tuple(fields))
    return order


def read_lef(path):
    pins = {}
    size = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pins[name] = {"direction": None, "use": None, "shapes": []}
            elif name and words[0] == "DIRECTION":
                pins[name]["direction"] = words[1]
            elif name and words[0] == "USE":
                pins[name]["use"] = words[1]
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                pins[name]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if size is None:
        raise SystemExit("views pins: no SIZE in %s" % path)
    return pins, size


def read_def_pins(path):
    pins = {}
    die = None
    units = None
    section = False
    name = None
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("PINS "):
                section = True
            elif line.startswith("END PINS"):
                break
            elif section:
                words = line.split()
                if words[:1] == ["-"]:
                    name = words[1]
                    pins[name] = {"use": words[words.index("USE") + 1] if "USE" in words else None,
                                  "layer": None, "box": None, "at": None}
                elif words[:2] == ["+", "LAYER"] and pins[name]["layer"] is None:
                    numbers = [float(value) for value in re.findall(r"-?\d+", " ".join(words[3:]))]
                    pins[name]["layer"] = words[2]
                    pins[name]["box"] = numbers[:4]
                elif words[:1] == ["+"] and words[1] in ("FIXED", "PLACED") and pins[name]["at"] is None:
                    pins[name]["at"] = (float(words[3]), float(words[4]), words[6])
    if units is None or die is None or not section:
        raise SystemExit("views pins: no units, die area or PINS section in %s" % path)
    shapes = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["box"] is None or pin["at"] is None:
            problem("DEF pin %s has no shape or place" % name)
            continue
        x, y, orient = pin["at"]
        if orient != "N":
            problem("DEF pin %s has orientation %s, which this check does not read" % (name, orient))
            continue
        x0, y0, x1, y1 = pin["box"]
        shapes[name] = (pin["layer"], ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
    return shapes, (die[0] / units, die[1] / units)


def edge_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    edges = []
    if abs(y1 - height) < TOLERANCE:
        edges.append("north")
    if abs(y0) < TOLERANCE:
        edges.append("south")
    if abs(x0) < TOLERANCE:
        edges.append("west")
    if abs(x1 - width) < TOLERANCE:
        edges.append("east")
    return edges


def main():
    parser = argparse.ArgumentParser(description="Compares the abstract's pins with the pin-order file and the DEF.")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    order = read_pin_file(args.pins)
    lef_pins, size = read_lef(args.lef)
    def_shapes, die = read_def_pins(args.def_file)

    # NAMES
    names = [name for _, _, name in order]
    for name in sorted({name for name in names if names.count(name) > 1}):
        problem("%s is listed more than once in the pin-order file" % name)
    signal = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(names) - set(signal)):
        problem("%s is in the pin-order file but not in the LEF" % name)
    for name in sorted(set(signal) - set(names)):
        problem("%s is in the LEF but not in the pin-order file" % name)
    for name in sorted(set(signal) ^ set(def_shapes)):
        problem("%s is in only one of the LEF and the DEF" % name)

    # LAYERS AND EDGES
    placed = defaultdict(list)
    for edge, layer, name in order:
        if name not in signal:
            continue
        shapes = signal[name]["shapes"]
        if len(shapes) != 1:
            problem("%s has %d shapes in the LEF, not one" % (name, len(shapes)))
            continue
        lef_layer, box = shapes[0]
        if lef_layer != layer:
            problem("%s is on %s in the LEF and on %s in the pin-order file" % (name, lef_layer, layer))
        if edge not in edge_of(box, size):
            problem("%s is not on the %s edge in the LEF" % (name, edge))
        placed[edge].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, name, lef_layer))
        if name in def_shapes:
            def_layer, def_box = def_shapes[name]
            if def_layer != lef_layer or any(abs(a - b) > TOLERANCE for a, b in zip(def_box, box)):
                problem("%s differs between the LEF (%s %s) and the DEF (%s %s)" % (name, lef_layer, box, def_layer, def_box))

    # OUTLINE
    if any(abs(a - b) > TOLERANCE for a, b in zip(size, die)):
        problem("the LEF is %.3f x %.3f um and the DEF die %.3f x %.3f um" % (size + die))

    # ORDER AND PITCH
    for edge, pins in placed.items():
        listed = [name for file_edge, _, name in order if file_edge == edge and name in signal]
        along = edge in ("north", "south")
        laid = [pin[2] for pin in sorted(pins, key=lambda pin: pin[0] if along else pin[1])]
        for index, (expected, found) in enumerate(zip(listed, laid)):
            if expected != found:
                problem("the %s edge's order differs at pin %d: the file has %s, the LEF %s" % (edge, index + 1, expected, found))
                break
        for layer in sorted({pin[3] for pin in pins}):
            positions = sorted(pin[0] if along else pin[1] for pin in pins if pin[3] == layer)
            gaps = [b - a for a, b in zip(positions, positions[1:])]
            if gaps:
                print("views pins: %s edge %s, %d pins from %.3f to %.3f um, least pitch %.3f um, mean %.3f um"
                      % (edge, layer, len(positions), positions[0], positions[-1], min(gaps),
                         (positions[-1] - positions[0]) / len(gaps)))

    print("views pins: LEF %.3f x %.3f um, %d signal pins, %d in the pin-order file" % (size + (len(signal), len(names))))
    if problems:
        print("views pins: FAIL, %d problems" % len(problems))
        sys.exit(1)
    print("views pins: pass")


if __name__ == "__main__":
    main()
