#!/usr/bin/env python3
# Pin table of a level

import argparse
import collections
import pathlib
import re
import sys

MODES = ("func", "mbist", "shift")
EDGES = ("north", "east", "south", "west")

PORT = re.compile(r"\[get_ports \{([^}]+)\}\]")
CLOCK = re.compile(r"^create_clock -name (\S+) -period (\S+) .*\[get_ports \{([^}]+)\}\]")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^}]+)\}\](.*)\[get_ports \{([^}]+)\}\]$")
CASE = re.compile(r"^set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]$")


def fail(text):
    print(f"pins: FAIL {text}")
    sys.exit(1)


# Budgets, clocks, held pins and exceptions of one mode
def read_mode(path):
    if not path.is_file():
        fail(f"{path} is missing")
    periods = {}
    clock_ports = {}
    budgets = collections.defaultdict(dict)
    held = {}
    exceptions = collections.defaultdict(set)
    # Join the continued lines that write_sdc leaves
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    for line in text.splitlines():
        if match := CLOCK.match(line):
            periods[match.group(1)] = float(match.group(2))
            clock_ports[match.group(3)] = match.group(1)
        elif match := DELAY.match(line):
            command, value, clock, options, port = match.groups()
            sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
            for side in sides:
                budgets[port][side] = (clock, float(value))
        elif match := CASE.match(line):
            held[match.group(2)] = match.group(1)
        elif line.startswith(("set_max_delay", "set_false_path")):
            kind = "max delay" if line.startswith("set_max_delay") else "false path"
            if kind == "false path" and " -hold" in line:
                kind = "no hold check"
            if kind == "max delay":
                value = re.search(r"\s([\d.]+)\s*$", line)
                kind = f"max delay {float(value.group(1)):g}" if value else kind
            for port in PORT.findall(line):
                exceptions[port].add(kind)
    if not periods:
        fail(f"{path} creates no clock")
    return periods, clock_ports, budgets, held, exceptions


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--geometry", required=True)
parser.add_argument("--sdc", required=True, help="resolved SDC with MODE in place of the mode")
parser.add_argument("--label", required=True)
parser.add_argument("--frame", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the pin shapes
geometry = pathlib.Path(args.geometry)
if not geometry.is_file():
    fail(f"{geometry} is missing")
die = None
pins = []
blocks = []
for line in geometry.read_text().splitlines():
    fields = line.replace("\\", "").split("\t")
    if fields[0] == "die":
        die = [float(value) for value in fields[1:5]]
    elif fields[0] == "pin":
        name, direction, layer = fields[1:4]
        x0, y0, x1, y1 = (float(value) for value in fields[4:8])
        pins.append({"name": name, "direction": direction, "layer": layer,
                     "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "shapes": int(fields[8])})
    elif fields[0] == "block":
        blocks.append(fields[1:4] + [float(value) for value in fields[4:8]])
if die is None or not pins:
    fail(f"{geometry} holds no outline or no pins")
print(f"pins: {len(pins)} signal pins of {args.level} in a {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um outline")

# Place each pin on its nearest edge and number it along that edge, west to east or south to north
for pin in pins:
    distance = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    pin["edge"] = min(distance, key=distance.get)
    pin["along"] = pin["x"] if pin["edge"] in ("north", "south") else pin["y"]
for edge in EDGES:
    on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin["along"], pin["name"]))
    for order, pin in enumerate(on_edge, 1):
        pin["order"] = order

# Take each mode's budget of every pin
modes = {mode: read_mode(pathlib.Path(args.sdc.replace("MODE", mode))) for mode in MODES}
missing = []
for pin in pins:
    pin["budgets"] = {}
    pin["clock"] = ""
    notes = collections.defaultdict(list)
    for mode, (periods, clock_ports, budgets, held, exceptions) in modes.items():
        name = pin["name"]
        for kind in exceptions.get(name, set()):
            notes[kind].append(mode)
        if name in clock_ports:
            pin["budgets"][mode] = f"clock, {periods[clock_ports[name]]:g} ps"
        elif name in held:
            pin["budgets"][mode] = f"held at {held[name]}"
        elif "max" in budgets.get(name, {}):
            clock, value = budgets[name]["max"]
            low = budgets[name].get("min", (clock, 0.0))[1]
            pin["clock"] = clock
            text = f"{value:.0f} ({100 * value / periods[clock]:.0f}%)"
            pin["budgets"][mode] = text if low == 0 else f"{text}, min {low:.0f}"
        else:
            pin["budgets"][mode] = "none"
            missing.append(f"{name} in {mode}")
    pin["notes"] = ", ".join(kind if len(used) == len(MODES) else f"{kind} ({', '.join(used)})"
                             for kind, used in sorted(notes.items()))

# Write the table
title = f"{args.level} pins"
out = [title, "=" * len(title), ""]
out.append(f"This table is generated by ``make pin-tables`` (flow/scripts/handoff/pins.py) from the final database of"
           f" {args.label} and the resolved constraints of each mode in build/handoff. Edit the generator, not this file.")
out.append("")
out.append(f"The outline is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um{args.frame}. Positions are the centre of the pin's"
           " shape in um from the lower left corner. Pins are numbered along each edge from west to east (north and south"
           " edges) or from south to north (east and west edges). A budget is the maximum delay outside the level, in ps"
           " from the clock edge at the reference register that the constraints name, and as a share of the mode's clock"
           " period. The minimum delay outside is 0 unless the table gives it.")
out.append("")
rows = []
for edge in EDGES:
    on_edge = [pin for pin in pins if pin["edge"] == edge]
    if on_edge:
        rows.append([edge, len(on_edge), ", ".join(sorted({pin["layer"] for pin in on_edge})),
                     f"{min(pin['along'] for pin in on_edge):.3f}", f"{max(pin['along'] for pin in on_edge):.3f}"])
out.append(table(["Edge", "Pins", "Layers", "First at (um)", "Last at (um)"], rows))
out.append("")
if blocks:
    out.append("The hardened blocks are placed as follows, with their lower left corner and upper right corner in um.")
    out.append("")
    rows = [[name, master, orient, f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}"]
            for name, master, orient, x0, y0, x1, y1 in sorted(blocks)]
    out.append(table(["Instance", "Master", "Orientation", "x0", "y0", "x1", "y1"], rows))
    out.append("")
rows = []
for edge in EDGES:
    for pin in sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["order"]):
        rows.append([pin["name"], pin["direction"], edge, pin["order"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}",
                     pin["clock"] or "-"] + [pin["budgets"][mode] for mode in MODES] + [pin["notes"] or "-"])
out.append(table(["Pin", "Direction", "Edge", "Order", "Layer", "x", "y", "Clock", "func", "mbist", "shift", "Exceptions"], rows))
out.append("")
pathlib.Path(args.out).write_text("\n".join(out))
print(f"pins: {len(rows)} pins written to {args.out}")

if missing:
    fail(f"{len(missing)} pin budgets missing, such as {', '.join(missing[:5])}")
print(f"pins: every pin of {args.level} has a budget, a clock or a held value in each mode")
