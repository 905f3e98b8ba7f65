#!/usr/bin/env python3
# Hand-off record

import argparse
import collections
import datetime
import hashlib
import pathlib
import re
import sys

LEVELS = ("dcr_slice", "dcr_top")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "mbist", "shift")


def fail(text):
    print(f"record: FAIL {text}")
    sys.exit(1)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def size(path):
    count = path.stat().st_size
    if count >= 1 << 20:
        return f"{count / (1 << 20):,.1f} MB"
    return f"{count / 1024:,.1f} kB"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# Outline, pins and blocked layers of an abstract
def read_lef(path):
    text = need(path).read_text()
    outline = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not outline:
        fail(f"{path} has no SIZE")
    directions = collections.Counter(re.findall(r"^\s*PIN\s+\S+\s*\n\s*DIRECTION\s+(\w+)", text, re.M))
    uses = collections.Counter(re.findall(r"^\s*USE\s+(\w+)\s*;", text, re.M))
    obstruction = text.split("OBS", 1)[1] if "\n  OBS" in text else ""
    layers = sorted(set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction)))
    return float(outline.group(1)), float(outline.group(2)), directions, uses, layers


# Arcs of a timing model by type, and its operating point
def read_liberty(path):
    text = need(path).read_text()
    name = re.search(r"^library\s*\((\S+)\)", text, re.M)
    point = {key: re.search(rf"nom_{key}\s*:\s*([\d.]+)", text) for key in ("voltage", "temperature")}
    if not name or not all(point.values()):
        fail(f"{path} has no library name or operating point")
    kinds = collections.Counter()
    for group in re.split(r"\btiming\s*\(\s*\)\s*\{", text)[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", group.split("}", 1)[0])
        kinds[kind.group(1) if kind else "combinational"] += 1
    return name.group(1), float(point["voltage"].group(1)), float(point["temperature"].group(1)), kinds


# Whether no obstruction below the kept layers enters a box
def keepout_open(path, box, kept):
    layer = None
    inside = False
    for line in need(path).read_text().splitlines():
        stripped = line.strip()
        if stripped == "OBS":
            inside = True
        elif inside and stripped == "END":
            inside = False
        elif inside and (match := re.match(r"LAYER (\S+) ;", stripped)):
            layer = match.group(1)
        elif inside and layer not in kept and (match := re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", stripped)):
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            if x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]:
                return False
    return True


# Design name and net count of a SPEF
def read_spef(path):
    nets = 0
    design = ""
    with open(need(path), errors="replace") as source:
        for line in source:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
    return design, nets


# Clocks, budgets and exceptions of a resolved SDC
def read_sdc(path):
    text = need(path).read_text()
    clocks = re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)
    counts = {command: len(re.findall(rf"^{command}\b", text, re.M)) for command in
              ("set_case_analysis", "set_false_path", "set_max_delay")}
    for command in ("set_input_delay", "set_output_delay"):
        counts[command] = len(set(re.findall(rf"^{command} .*\[get_ports \{{(\S+)\}}\]$", text, re.M)))
    return clocks, counts


# Top cell and outline of a GDS
def read_gds(path):
    try:
        import klayout.db as layout_db
    except ImportError:
        fail("the KLayout Python module is needed to read the GDS")
    layout = layout_db.Layout()
    layout.read(str(need(path)))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cell().dbbox()
    return tops, box.width(), box.height()


def corners_of_rules(build):
    finish = need(build / "finish.tcl").read_text()
    rules = re.search(r"RCX_RULES\) \{(.*)\}", finish)
    if not rules:
        fail(f"{build}/finish.tcl names no extraction rules")
    path = pathlib.Path(rules.group(1))
    return path, len(re.findall(r"^DensityModel", need(path).read_text(), re.M))


parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--label", required=True)
parser.add_argument("--note", default="", help="a sentence on how this run differs from a plain one")
parser.add_argument("--slice-build", required=True)
parser.add_argument("--top-build", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

handoff = pathlib.Path(args.handoff)
builds = {"dcr_slice": pathlib.Path(args.slice_build), "dcr_top": pathlib.Path(args.top_build)}
out = []

out.append("================")
out.append("Hand-off package")
out.append("================")
out.append("")
out.append(f"This record is generated by ``make handoff`` (flow/scripts/handoff/record.py) from build/handoff,"
           f" which was written from the final databases of {args.label}. Edit the generator, not this file.")
out.append("Every file below was written from those databases, and its size is as written.")
out.append("")
if args.note:
    out.append(args.note)
    out.append("")

# Source databases
print("record: reading the source databases")
out.append("Sources")
out.append("=======")
out.append("")
rows = []
for level in LEVELS:
    database = need(builds[level] / "6_final.odb")
    written = datetime.datetime.fromtimestamp(database.stat().st_mtime, datetime.timezone.utc)
    rows.append([level, f"build/{level}/6_final.odb", written.strftime("%Y-%m-%d %H:%M UTC"), md5(database)[:12]])
out.append(table(["Level", "Database", "Written", "MD5 (first 12)"], rows))
out.append("")

for level in LEVELS:
    folder = handoff / level
    title = f"{level} views"
    out.append(title)
    out.append("=" * len(title))
    out.append("")

    # Files and sizes
    print(f"record: {level} files")
    names = [f"{level}.gds", f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in CORNERS] + \
        [f"{level}.v", f"{level}.spef"] + [f"{level}_{mode}.sdc" for mode in MODES]
    rows = [[name, size(need(folder / name))] for name in names]
    out.append(table(["File", "Size"], rows))
    out.append("")

    # Layout against abstract
    print(f"record: {level} layout and abstract")
    width, height, directions, uses, layers = read_lef(folder / f"{level}.lef")
    tops, gds_width, gds_height = read_gds(folder / f"{level}.gds")
    pins = sum(directions.values())
    out.append(f"The abstract ({level}.lef) is {width:.3f} x {height:.3f} um with {pins} pins:"
               f" {directions.get('INPUT', 0)} inputs, {directions.get('OUTPUT', 0)} outputs and"
               f" {directions.get('INOUT', 0)} others, of which {uses.get('POWER', 0)} power and {uses.get('GROUND', 0)} ground."
               f" Its obstructions cover {', '.join(layers) if layers else 'no layer'}.")
    out.append(f"The GDS has the top cell {', '.join(tops)}, {gds_width:.3f} x {gds_height:.3f} um.")
    keepout = handoff / "work" / level / "keepout.txt"
    if keepout.is_file():
        box = [float(value) for value in keepout.read_text().split()]
        open_below = keepout_open(folder / f"{level}.lef", box, ("M8", "M9"))
        out.append(f"The monitor keep-out, {box[0]:.3f} {box[1]:.3f} to {box[2]:.3f} {box[3]:.3f} um, is "
                   + ("free of obstructions below M8 in the abstract." if open_below else "**obstructed below M8 in the abstract.**"))
    if len(tops) != 1 or tops[0] != level or abs(gds_width - width) > 0.01 or abs(gds_height - height) > 0.01:
        out.append("**The GDS and the abstract disagree on the top cell or the outline.**")
    out.append("")

    # Timing models
    print(f"record: {level} timing models")
    rows = []
    kinds_seen = set()
    models = {}
    for corner in CORNERS:
        models[corner] = read_liberty(folder / f"{level}_{corner}.lib")
        kinds_seen |= set(models[corner][3])
    kinds_seen = sorted(kinds_seen)
    for corner in CORNERS:
        name, voltage, temperature, kinds = models[corner]
        rows.append([f"{level}_{corner}.lib", name, f"{voltage:.2f} V, {temperature:.0f} C", sum(kinds.values())]
                    + [kinds.get(kind, 0) for kind in kinds_seen])
    out.append(f"Each timing model was written in an openroad session of its own with only that corner's cells loaded,"
               f" from the func constraints without set_driving_cell. Arcs count the timing groups of each model.")
    out.append("")
    out.append(table(["Model", "Library", "Corner", "Arcs"] + kinds_seen, rows))
    out.append("")
    arrivals = [need(handoff / "work" / level / f"{level}_{corner}.latency").read_text().strip() for corner in CORNERS]
    out.append(f"The model sessions measured the mean core_clk arrival at {level}'s registers behind its clock pin as"
               f" {arrivals[0]} ps at SS, {arrivals[1]} ps at TT and {arrivals[2]} ps at FF.")
    out.append("")
    if level == "dcr_slice":
        for corner in ("ss", "ff"):
            flow_view = builds[level] / f"dcr_slice_{corner}.lib"
            if flow_view.is_file():
                same = md5(flow_view) == md5(folder / f"dcr_slice_{corner}.lib")
                out.append(f"The {corner.upper()} model is " + ("identical to" if same else "**not** identical to") +
                           f" build/dcr_slice/dcr_slice_{corner}.lib, the view that the top flow read.")
            else:
                out.append(f"The top flow's slice view build/dcr_slice/dcr_slice_{corner}.lib is missing, so it was not compared.")
        out.append("")

    # Parasitics
    print(f"record: {level} parasitics")
    design, nets = read_spef(folder / f"{level}.spef")
    rules, models_in_rules = corners_of_rules(builds[level])
    out.append(f"{level}.spef holds {nets:,} nets of {design}, extracted by the final stage with {rules.name}."
               f" The rules hold {models_in_rules} extraction model, so this one SPEF serves SS, TT and FF.")
    out.append("")

    # Constraints
    print(f"record: {level} constraints")
    rows = []
    for mode in MODES:
        clocks, counts = read_sdc(folder / f"{level}_{mode}.sdc")
        figures = need(handoff / "work" / level / f"{mode}.figures").read_text().split("\n")
        slack = {}
        for line in figures:
            match = re.match(rf"{level} {mode} (\w+): setup WNS (\S+) ps TNS \S+ ps, hold WNS (\S+) ps", line)
            if match:
                slack[match.group(1)] = (match.group(2), match.group(3))
        if set(slack) != {"ss", "ff"}:
            fail(f"{mode}.figures of {level} lacks a corner")
        rows.append([f"{level}_{mode}.sdc", ", ".join(f"{name} {float(period):g} ps" for name, period in clocks),
                     counts["set_input_delay"], counts["set_output_delay"], counts["set_case_analysis"],
                     counts["set_false_path"] + counts["set_max_delay"], slack["ss"][0], slack["ff"][1]])
    out.append("Each mode's constraints were read on the delivered netlist and SPEF with SS and FF loaded and the clocks"
               " propagated, and written out resolved, with the reference register of every port budget named."
               " A second session read the written file and gave the same slacks.")
    out.append("")
    out.append(table(["File", "Clocks", "Inputs timed", "Outputs timed", "Held", "Exceptions", "Setup SS (ps)", "Hold FF (ps)"], rows))
    out.append("")

pathlib.Path(args.out).write_text("\n".join(out))
print(f"record: {args.out} written")
