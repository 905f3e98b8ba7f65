#!/usr/bin/env python3
# Slice timing model against flat timing

import argparse
import pathlib
import re
import statistics
import sys

CORNERS = ("ss", "ff")
CHECKS = (("setup", 2), ("hold", 3))
OPTIMISTIC_PS = 1.0


def fail(text):
    print(f"model-check: FAIL {text}")
    sys.exit(1)


def read_boundary(path):
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}: cannot parse '{line}'")
        slacks[fields[0]] = fields
    if not slacks:
        fail(f"{path} holds no pin")
    return slacks


def summary_line(path, pattern):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = [line for line in path.read_text().splitlines() if re.search(pattern, line)]
    if not lines:
        fail(f"{path} has no line matching '{pattern}'")
    return lines[-1].strip()


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="folder of the model sessions")
parser.add_argument("--flat", required=True, help="folder of the flat sessions")
parser.add_argument("--mode", default="func")
parser.add_argument("--label", required=True)
parser.add_argument("--note", default="", help="a sentence on how this run differs from a plain one")
parser.add_argument("--out", required=True)
args = parser.parse_args()

model_dir = pathlib.Path(args.model)
flat_dir = pathlib.Path(args.flat)
rows = []
worst = []
listed = []
sessions = []
clocks = []
for corner in CORNERS:
    name = f"{corner}_{args.mode}"
    model = read_boundary(model_dir / f"{name}.boundary")
    flat = read_boundary(flat_dir / f"{name}.boundary")
    if set(model) != set(flat):
        only = sorted(set(model) ^ set(flat))
        fail(f"{name}: the model and flat runs list different slice pins, such as {only[:5]}")
    sessions.append((corner, summary_line(model_dir / f"{name}.log", r"^-- .*setup WNS"),
                     summary_line(flat_dir / f"{name}.log", r"^FLAT SESSION")))
    clocks.append(summary_line(model_dir / f"{name}.log", r"^-- .*core_clk at the slice pins"))
    clocks.append(summary_line(model_dir / f"{name}.log", r"^-- .*core_clk mean register arrival"))
    print(f"model-check: {corner}: {len(model)} slice pins in both runs")
    for check, column in CHECKS:
        pairs = []
        for pin in sorted(model):
            model_slack, flat_slack = model[pin][column], flat[pin][column]
            if model_slack == "-" and flat_slack == "-":
                continue
            if "-" in (model_slack, flat_slack):
                fail(f"{name} {check}: {pin} is timed in only one run (model {model_slack}, flat {flat_slack})")
            pairs.append((pin, float(model_slack), float(flat_slack)))
        if not pairs:
            fail(f"{name} {check}: no slice pin is timed")
        differences = [(model_slack - flat_slack, pin, model_slack, flat_slack) for pin, model_slack, flat_slack in pairs]
        differences.sort()
        model_worst = min(pairs, key=lambda pair: pair[1])
        flat_worst = min(pairs, key=lambda pair: pair[2])
        for direction in ("input", "output"):
            side = [entry for entry in differences if model[entry[1]][1] == direction]
            if not side:
                continue
            optimistic = [entry for entry in side if entry[0] > OPTIMISTIC_PS]
            rows.append([corner.upper(), check, direction, len(side), f"{min(entry[2] for entry in side):.1f}",
                         f"{min(entry[3] for entry in side):.1f}", f"{side[0][0]:+.1f} to {side[-1][0]:+.1f}",
                         f"{statistics.median(entry[0] for entry in side):+.1f}", len(optimistic)])
        optimistic = [entry for entry in differences if entry[0] > OPTIMISTIC_PS]
        worst.append((corner, check, model_worst, flat_worst, differences[-1], differences[0]))
        for difference, pin, model_slack, flat_slack in reversed(differences[-3:]):
            listed.append([corner.upper(), check, pin, f"{model_slack:.1f}", f"{flat_slack:.1f}", f"{difference:+.1f}",
                           model[pin][4], flat[pin][4]])
        print(f"model-check: {corner} {check}: worst model {model_worst[1]:.1f} ps, worst flat {flat_worst[2]:.1f} ps,"
              f" model - flat {differences[0][0]:+.1f} to {differences[-1][0]:+.1f} ps, {len(optimistic)} pins optimistic")

out = ["==================", "Timing model check", "==================", ""]
out.append(f"This record is generated by ``make timing-model-check`` (tests/physical/model_check.py) on {args.label}."
           " Edit the generator, not this file.")
out.append("")
if args.note:
    out.append(args.note)
    out.append("")
out.append(f"The top was timed in mode {args.mode} twice at each corner: with every slice as its timing model"
           " (openroad on the final top database and its SPEF, build/handoff/dcr_slice/dcr_slice_CORNER.lib), and flat"
           " (tests/physical/flat_timing.tcl on both netlists, the top's SPEF and every slice copy's SPEF). A slice pin's"
           " slack is the worst slack at its loads inside the slice for an input and outside it for an output, so both"
           " runs judge the same paths. A difference is the model's slack minus the flat slack, and a pin is counted as"
           f" optimistic when the model shows more than {OPTIMISTIC_PS:.0f} ps more slack than the flat run.")
out.append("")
out.append(table(["Corner", "Check", "Direction", "Pins timed", "Worst, model (ps)", "Worst, flat (ps)", "Model - flat (ps)",
                  "Median difference (ps)", "Optimistic pins"], rows))
out.append("")
out.append("Worst pins and largest differences:")
out.append("")
for corner, check, model_worst, flat_worst, high, low in worst:
    out.append(f"* {corner.upper()} {check}: worst in the model {model_worst[0]} ({model_worst[1]:.1f} ps, flat {model_worst[2]:.1f}),"
               f" worst flat {flat_worst[0]} ({flat_worst[2]:.1f} ps, model {flat_worst[1]:.1f}). Model most optimistic at"
               f" {high[1]} ({high[2]:.1f} against {high[3]:.1f} ps), most pessimistic at {low[1]} ({low[2]:.1f} against {low[3]:.1f} ps).")
out.append("")
out.append("The three pins where the model is most optimistic, with the slowest transition at the loads that judge them:")
out.append("")
out.append(table(["Corner", "Check", "Pin", "Model (ps)", "Flat (ps)", "Model - flat (ps)", "Transition, model (ps)",
                  "Transition, flat (ps)"], listed))
out.append("")
out.append("The sessions ended with these lines::")
out.append("")
for corner, model_line, flat_line in sessions:
    out.append(f"    model {corner.upper()}: {model_line.lstrip('- ')}")
    out.append(f"    flat  {corner.upper()}: {flat_line}")
out.append("")
out.append("The model sessions measured the clock at the slice pins and the top's registers::")
out.append("")
out += [f"    {line.lstrip('- ')}" for line in clocks]
out.append("")
pathlib.Path(args.out).write_text("\n".join(out))
print(f"model-check: {args.out} written")
