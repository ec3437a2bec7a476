"""Supply feed points for the static drop check, printed as the [power] lines of a sign-off configuration."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
parser.add_argument("--nets", default="VDD VSS")
parser.add_argument("--layer", default="TopMetal2", help="layer of the straps that the ring meets")
parser.add_argument("--edge", type=float, default=10.0, help="largest gap in um between a strap end and the die edge")
parser.add_argument("--block-lef", help="print the crossings of the straps with this block's supply pins instead")
parser.add_argument("--instance", help="placed copy of the block whose crossings are printed")
parser.add_argument("--pin-layer", default="TopMetal1")
args = parser.parse_args()

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = rf"\(\s*({NUMBER}|\*)\s+({NUMBER}|\*)(?:\s+{NUMBER})?\s*\)"


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(rf"^DIEAREA {POINT} {POINT}", text, re.M).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path} has no SPECIALNETS")
    components = {name: (float(x) / units, float(y) / units, orient)
                  for name, x, y, orient in re.findall(rf"^\s*- (\S+) \S+ .*?\+ (?:FIXED|PLACED) \(\s*({NUMBER}) ({NUMBER})\s*\) (\S+)", text, re.M)}
    return units, die, section.group(1), components


# Straps of each net on one layer, as (x1, y1, x2, y2) centre lines in um
def straps(section, net, layer, units):
    found = []
    body = re.search(rf"^\s*- {re.escape(net)} .*?;\s*$", section, re.M | re.S)
    if not body:
        sys.exit(f"no special net {net}")
    wire = rf"(?:ROUTED|NEW) {re.escape(layer)} \d+ [^()]*?{POINT}\s*{POINT}"
    for x1, y1, x2, y2 in re.findall(wire, body.group(0)):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        found.append(tuple(float(value) / units for value in (x1, y1, x2, y2)))
    if not found:
        sys.exit(f"{net} has no straps on {layer}")
    return found


# Ends of the straps that lie within the given gap of the die edge
def edge_ends(lines, die):
    left, low, right, high = die
    ends = []
    for x1, y1, x2, y2 in lines:
        for x, y in ((x1, y1), (x2, y2)):
            if min(x - left, right - x, y - low, high - y) <= args.edge:
                ends.append((x, y))
    return sorted(set(ends), key=lambda point: (point[0], point[1]))


# Supply pin rectangles of a block, from its LEF, in um
def block_pins(path, net, layer):
    with open(path) as stream:
        text = stream.read()
    pin = re.search(rf"^\s*PIN {re.escape(net)}\s*$(.*?)^\s*END {re.escape(net)}\s*$", text, re.M | re.S)
    if not pin:
        sys.exit(f"{path} has no pin {net}")
    rects, current = [], None
    for line in pin.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current == layer:
            rects.append(tuple(map(float, words[1:5])))
    return rects


# Points where the straps cross the block's pins, in the block's own coordinates
def crossings(lines, rects, origin):
    x0, y0, orient = origin
    if orient != "N":
        sys.exit(f"{args.instance} is placed {orient}; only N is handled")
    points = []
    for x1, y1, x2, y2 in lines:
        for left, low, right, high in rects:
            if y1 == y2 and min(x1, x2) <= x0 + left and x0 + right <= max(x1, x2) and y0 + low <= y1 <= y0 + high:
                points.append(((left + right) / 2, y1 - y0))
            elif x1 == x2 and min(y1, y2) <= y0 + low and y0 + high <= max(y1, y2) and x0 + left <= x1 <= x0 + right:
                points.append((x1 - x0, (low + high) / 2))
    return sorted(set(points), key=lambda point: (point[1], point[0]))


def show(value):
    return f"{round(value, 3):.2f}" if round(value, 3) == round(value, 2) else f"{round(value, 3):.3f}"


def print_points(net, layer, points):
    print(f"sources.{net} = [")
    cells = [f'["{layer}", {show(x)}, {show(y)}]' for x, y in points]
    for first in range(0, len(cells), 4):
        print("  " + ", ".join(cells[first:first + 4]) + ",")
    print("]")


units, die, section, components = read_def(args.def_file)
if args.block_lef:
    if args.instance not in components:
        sys.exit(f"no placed instance {args.instance}")
    found = {net: crossings(straps(section, net, args.layer, units), block_pins(args.block_lef, net, args.pin_layer),
                            components[args.instance]) for net in args.nets.split()}
    print(f"# Written by flow/power_sources.py, {args.layer} straps of the top over {args.instance}")
    for net, points in found.items():
        print_points(net, args.pin_layer, points)
else:
    found = {net: edge_ends(straps(section, net, args.layer, units), die) for net in args.nets.split()}
    print(f"# Written by flow/power_sources.py, {args.layer} strap ends within {args.edge:g} um of the die edge")
    for net, points in found.items():
        print_points(net, args.layer, points)
