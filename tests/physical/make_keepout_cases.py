"""Small top layouts for the keep-out check."""

import argparse
import os

import klayout.db as kdb

# Outline of the plan's arrangement, in um
SLICE_W = 113.2
SLICE_H = 170.6
NOTCH_DEPTH = 23.5
NOTCH_H = 55.0
CHANNEL = 10.0
EDGE = 5.0
DIE_W = 493.0
DIE_H = 379.0
NORTH_Y = 197.4
SOUTH_Y = 8.1
NOTCH_Y0 = SLICE_H / 3.0 - 1.5 - NOTCH_H / 2.0

# Layers (layer, datatype) as the kit's layer properties give them
FIN, GATE, ACTIVE, LISD, V0 = (2, 0), (7, 0), (11, 0), (17, 0), (18, 0)
M1, V1, M2, M3, M4, M7, V7, M8, V8, M9 = (19, 0), (21, 0), (20, 0), (30, 0), (40, 0), (70, 0), (75, 0), (80, 0), (85, 0), (90, 0)
BOUNDARY, DIEAREA, MARKER = (100, 0), (235, 0), (236, 0)


def box(layout, cell, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))


def make_cell(layout):
    """A stand-in standard cell, 0.432 x 0.27 um, with device layers, V0 and M1."""
    cell = layout.create_cell("INVx1_ASAP7_75t_R")
    for layer, shape in ((FIN, (0, 0.03, 0.432, 0.05)), (GATE, (0.2, 0, 0.22, 0.27)),
                         (ACTIVE, (0.05, 0.02, 0.38, 0.25)), (LISD, (0.1, 0.05, 0.13, 0.2)),
                         (V0, (0.1, 0.1, 0.12, 0.12)), (M1, (0.09, 0.05, 0.14, 0.22)),
                         (BOUNDARY, (0, 0, 0.432, 0.27))):
        box(layout, cell, layer, *shape)
    return cell


def make_devices(layout):
    """Device layers alone, as a cell without metal would draw them."""
    cell = layout.create_cell("devices_only")
    box(layout, cell, FIN, 0, 0, 2.0, 0.02)
    box(layout, cell, GATE, 0.5, 0, 0.52, 0.27)
    return cell


def make_slice(layout, name, intruder=None):
    """Slice with cells and rails around its notch, outlines over all of it."""
    cell = layout.create_cell(name)
    inverter = layout.cell("INVx1_ASAP7_75t_R")
    notch_x = SLICE_W - NOTCH_DEPTH
    notch_y1 = NOTCH_Y0 + NOTCH_H
    box(layout, cell, DIEAREA, 0, 0, SLICE_W, SLICE_H)
    box(layout, cell, BOUNDARY, 0, 0, SLICE_W, SLICE_H)
    box(layout, cell, MARKER, notch_x, NOTCH_Y0, SLICE_W, notch_y1)
    y = 1.08
    while y + 0.27 < SLICE_H - 1.08:
        beside = NOTCH_Y0 - 0.27 < y < notch_y1
        end = notch_x if beside else SLICE_W
        box(layout, cell, M1, 0, y - 0.009, end, y + 0.009)
        cell.insert(kdb.DCellInstArray(inverter.cell_index(), kdb.DTrans(end - 1.0, y)))
        y += 2.7
    box(layout, cell, M4, notch_x - 2.0, 0, notch_x - 1.9, SLICE_H)
    box(layout, cell, V1, notch_x - 1.95, 10.0, notch_x - 1.93, 10.02)
    if intruder is not None:
        cell.insert(kdb.DCellInstArray(intruder.cell_index(), kdb.DTrans(notch_x + 5.0, NOTCH_Y0 + 20.0)))
    return cell


def placements():
    """Position and orientation of each slice, as the top floorplan places them."""
    found = []
    for row, y, orients in ((0, NORTH_Y, ("R0", "MY")), (1, SOUTH_Y, ("MX", "R180"))):
        for column in range(4):
            x = EDGE + column * (SLICE_W + CHANNEL)
            found.append((x, y, orients[column % 2]))
    return found


def transform(x, y, orient):
    """Map the slice frame onto its bounding box at (x, y)."""
    return {
        "R0": kdb.DTrans(kdb.DTrans.R0, x, y),
        "MY": kdb.DTrans(kdb.DTrans.M90, x + SLICE_W, y),
        "MX": kdb.DTrans(kdb.DTrans.M0, x, y + SLICE_H),
        "R180": kdb.DTrans(kdb.DTrans.R180, x + SLICE_W, y + SLICE_H),
    }[orient]


def write_case(path, extra=None, intruder=None, copies=8):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    inverter = make_cell(layout)
    chosen = None
    if intruder == "device":
        chosen = make_devices(layout)
    elif intruder == "cell":
        chosen = inverter
    slice_cell = make_slice(layout, "dcr_slice", chosen)
    top = layout.create_cell("dcr_top")
    box(layout, top, DIEAREA, 0, 0, DIE_W, DIE_H)
    for x, y, orient in placements()[:copies]:
        top.insert(kdb.DCellInstArray(slice_cell.cell_index(), transform(x, y, orient)))

    # Top straps: M8 and M9 over everything, M7 kept clear of the keep-out
    for x in range(10, int(DIE_W), 40):
        box(layout, top, M9, x, 0, x + 1.6, DIE_H)
        box(layout, top, V8, x, 250.0, x + 0.5, 250.5)
    for y in range(10, int(DIE_H), 40):
        box(layout, top, M8, 0, y, DIE_W, y + 1.6)
    box(layout, top, M7, 300.0, 0, 300.544, DIE_H)
    if extra is not None:
        layer, shape = extra
        box(layout, top, layer, *shape)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # The keep-out spans the channel between u_slice_0 and u_slice_1 and their notches
    west_east = EDGE + SLICE_W
    east_west = west_east + CHANNEL
    center_x = (west_east + east_west) / 2.0
    center_y = NORTH_Y + NOTCH_Y0 + NOTCH_H / 2.0
    half = NOTCH_H / 2.0
    with open(os.path.join(args.out, "keepout.txt"), "w") as file:
        file.write(f"{center_x - half:.4f} {center_y - half:.4f} {center_x + half:.4f} {center_y + half:.4f}\n")

    # Write one clean layout and one layout for each fault
    cases = {
        "clean": {},
        "top_m3": {"extra": (M3, (110.0, 240.0, 130.0, 240.072))},
        "top_v7": {"extra": (V7, (123.0, 250.0, 123.05, 250.05))},
        "abutting_m2": {"extra": (M2, (center_x - half - 1.0, 260.0, center_x - half, 260.018))},
        "edge_m2": {"extra": (M2, (center_x - half - 1.0, 260.0, center_x - half + 0.018, 260.018))},
        "slice_cell": {"intruder": "cell"},
        "slice_devices": {"intruder": "device"},
        "seven_slices": {"copies": 7},
    }
    for name, options in cases.items():
        write_case(os.path.join(args.out, f"{name}.gds"), **options)
        print(f"-- wrote {name}.gds")


if __name__ == "__main__":
    main()
