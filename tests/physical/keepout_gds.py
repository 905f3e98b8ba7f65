"""Monitor keep-out in the top GDS."""

import argparse
import re
import sys

import klayout.db as kdb

# M8 and above may cross the keep-out. The die area and cell boundary layers are outlines
# that every slice and the top draw over it, so they are reported but not judged.
ABOVE_KEEPOUT = ("M8", "V8", "M9", "V9")
OUTLINES = ("BOUNDARY", "Die Area", "DIEAREA")


def fail(text):
    print(f"KEEPOUT GDS FAIL: {text}")
    sys.exit(1)


def shapes(count):
    return f"{count} shape" if count == 1 else f"{count} shapes"


def kit_layers(lyp, lyt):
    """Map (layer, datatype) to the kit's layer name.

    The layer properties name most layers. The die area that the flow's DEF reader writes
    (235/0) has no name there, so the names of the technology's LEF/DEF layer map fill in.
    """
    names = {}
    text = open(lyp).read()
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", entry)
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", entry)
        if name and source:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name.group(1)).strip()
            names[(int(source.group(1)), int(source.group(2)))] = label
    mapping = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", open(lyt).read(), re.S)
    if not names or not mapping:
        fail(f"no layers read from {lyp} and {lyt}")
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping.group(1)):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--keepout-file", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--top", default="dcr_top")
    parser.add_argument("--slice", default="dcr_slice")
    parser.add_argument("--slices", type=int, default=8)
    args = parser.parse_args()

    # Read the keep-out and the layout
    try:
        x0, y0, x1, y1 = (float(value) for value in open(args.keepout_file).read().split())
    except (OSError, ValueError) as error:
        fail(f"keep-out box not read from {args.keepout_file}: {error}")
    if x1 <= x0 or y1 <= y0:
        fail(f"empty keep-out box {x0} {y0} {x1} {y1}")
    names = kit_layers(args.lyp, args.lyt)
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} not read: {error}")
    print(f"-- {args.gds}: {layout.cells()} cells, {len(layout.layer_indexes())} layers, dbu {layout.dbu} um")

    # Check the top cell and the merged slices
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"top cells {tops}, {args.top} expected alone")
    top = layout.cell(args.top)
    slice_cell = layout.cell(args.slice)
    if slice_cell is None or slice_cell.is_empty():
        fail(f"no merged {args.slice} cell with shapes in {args.gds}")
    copies = sum(inst.size() for inst in top.each_inst() if inst.cell_index == slice_cell.cell_index())
    if copies != args.slices:
        fail(f"{copies} placements of {args.slice} in {args.top}, {args.slices} expected")
    print(f"-- {args.top} holds {copies} copies of {args.slice}")

    box = kdb.DBox(x0, y0, x1, y1)
    bbox = top.dbbox()
    if not bbox.contains(box.p1) or not bbox.contains(box.p2):
        fail(f"keep-out {box} lies outside the layout {bbox}")
    print(f"-- keep-out {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} um, layout {bbox}")
    window = kdb.Region(box.to_itype(layout.dbu))

    # Look for shapes inside the keep-out, layer by layer
    intrusions = 0
    checked_layers = 0
    search = box.to_itype(layout.dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype))
        if top.bbox(index).empty():
            continue
        nearby = kdb.Region(kdb.RecursiveShapeIterator(layout, top, index, search, True))
        inside = nearby & window
        count = inside.count()
        label = f"{info.layer}/{info.datatype} {name or 'unlisted'}"
        if name is None:
            print(f"-- {label}: not a kit layer, not judged, {shapes(count)} inside")
        elif name.startswith(ABOVE_KEEPOUT):
            print(f"-- {label}: allowed above the keep-out, {shapes(count)} inside")
        elif name.startswith(OUTLINES):
            print(f"-- {label}: outline, not judged, {shapes(count)} inside")
        else:
            checked_layers += 1
            if count:
                intrusions += count
                first = inside.bbox().to_dtype(layout.dbu)
                print(f"-- {label}: {shapes(count)} inside, within {first}")
    if not checked_layers:
        fail(f"no shape on any layer below M8 in {args.gds}")
    print(f"-- {checked_layers} layers below M8 judged")
    if intrusions:
        fail(f"{shapes(intrusions)} below M8 inside the keep-out")
    print("KEEPOUT GDS PASS: no shape below M8 inside the keep-out")


if __name__ == "__main__":
    main()
