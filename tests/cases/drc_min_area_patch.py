"""Metal3 patch at the partition's ig_head_dw0[29] pin, with and without its vias.

Usage, in KLayout's Python: drc_min_area_patch.py OUTPUT_DIR, which writes
CASE.gds with top cell CASE for each case and prints its Metal3 area.
"""

import os
import sys

import klayout.db as db

METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA3 = (49, 0)
METAL4 = (50, 0)
METAL4_PIN = (50, 2)

# Shapes in nm around the via stack's centre, as the partition's GDS draws them
PATCH = [(METAL3, (45, -100, 565, 100))]
# The same patch routed for 0.21 um2
WIDE_PATCH = [(METAL3, (45, -100, 895, 100))]
VIA2_YX = [(METAL2, (-105, -145, 105, 145)), (VIA2, (-95, -95, 95, 95)), (METAL3, (-145, -100, 145, 100))]
VIA3_XY = [(METAL3, (-145, -105, 145, 105)), (VIA3, (-95, -95, 95, 95)), (METAL4, (-100, -145, 100, 145))]
WIRES = [(METAL2, (-100, -3880, 100, 100)), (METAL4, (-100, -160, 100, 840)), (METAL4_PIN, (-100, -160, 100, 840))]

# The partition's shapes that the top's checked layout kept in u_port1 hold the
# patch and the Metal4 but neither via's Metal3.
CASES = {
    "drawn": PATCH + VIA2_YX + VIA3_XY + WIRES,
    "without_via2": PATCH + VIA3_XY + WIRES,
    "without_via3": PATCH + VIA2_YX + WIRES,
    "patch_alone": PATCH + [(METAL4, VIA3_XY[2][1])] + WIRES,
    "wide_patch_alone": WIDE_PATCH + [(METAL4, VIA3_XY[2][1])] + WIRES,
}


def metal3_area(shapes):
    region = db.Region()
    for layer, box in shapes:
        if layer == METAL3:
            region.insert(db.Box(*box))
    return region.merged().area() / 1e6


def write_case(name, shapes, directory):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    for layer, box in shapes:
        cell.shapes(layout.layer(*layer)).insert(db.Box(*box))
    path = os.path.join(directory, name + ".gds")
    layout.write(path)
    return path


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drc_min_area_patch.py OUTPUT_DIR")
    directory = sys.argv[1]
    os.makedirs(directory, exist_ok=True)
    for name, shapes in CASES.items():
        path = write_case(name, shapes, directory)
        print(f"{path}: Metal3 {metal3_area(shapes):.4f} um2")


if __name__ == "__main__":
    main()
