#!/usr/bin/env python3
# Scan chain expectations from the flow's chain reports

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^chain\s+(\d+)\s+clock\s+(core_clk|ahb_clk)\s+length\s+(\d+)\s+inversions\s+(\d+)"
                  r"(\s+first\s+\S+\s+last\s+\S+|\s+slice\s+\S+)?"
                  r"(\s+lockup\s+\S+\s+spill\s+(core_clk|ahb_clk)\s+(\d+))?$")
SLICE_CHAINS = 8
SLICES = 8
TOP_CHAINS = {64: "core_clk", 65: "core_clk", 66: "core_clk", 67: "ahb_clk"}


def fail(text):
    print(f"scan_report: FAIL {text}")
    sys.exit(1)


# Read one report strictly, so that a line in an unknown form stops the run
def read_report(path):
    report = pathlib.Path(path)
    if not report.is_file():
        fail(f"chain report {report} is missing")
    chains = {}
    for number, text in enumerate(report.read_text().splitlines(), 1):
        if not text.strip():
            continue
        match = LINE.match(text.strip())
        if not match:
            fail(f"{report}:{number}: cannot parse '{text}'")
        index = int(match.group(1))
        if index in chains:
            fail(f"{report}:{number}: chain {index} is listed twice")
        spill = 0
        if match.group(6):
            spill = int(match.group(8))
            if match.group(7) == match.group(2) or not 0 < spill < int(match.group(3)):
                fail(f"{report}:{number}: chain {index} spills {spill} flops on {match.group(7)} behind a lockup, "
                     f"which does not fit a chain of {match.group(3)} on {match.group(2)}")
        chains[index] = (match.group(2), int(match.group(3)), int(match.group(4)), spill)
    print(f"scan_report: {len(chains)} chains in {report}")
    return chains


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["slice", "top"], required=True)
parser.add_argument("--slice-report", required=True)
parser.add_argument("--top-report")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Check the slice chains
slice_chains = read_report(args.slice_report)
if sorted(slice_chains) != list(range(SLICE_CHAINS)):
    fail(f"slice report lists chains {sorted(slice_chains)}, expected 0 to {SLICE_CHAINS - 1}")
for index, (clock, _, _, spill) in slice_chains.items():
    if clock != "core_clk":
        fail(f"slice chain {index} is on {clock}, expected core_clk")
    if spill:
        fail(f"slice chain {index} has a lockup latch, and the slice has one clock")

# Map every scan port of the level to its expected chain
# A top report can list the slice chains as seen from the top pins. Where it
# does not, the slice report gives them, which assumes no inversion on the
# top's feedthrough. A wrong assumption shows as a parity FAIL in the bench.
expected = {}
if args.level == "slice":
    expected = dict(slice_chains)
else:
    if not args.top_report:
        fail("the top level needs --top-report")
    top_chains = read_report(args.top_report)
    for index, clock in TOP_CHAINS.items():
        if index not in top_chains:
            fail(f"top report has no chain {index}")
        if top_chains[index][0] != clock:
            fail(f"top chain {index} is on {top_chains[index][0]}, expected {clock}")
    extra = sorted(set(top_chains) - set(range(SLICES * SLICE_CHAINS)) - set(TOP_CHAINS))
    if extra:
        fail(f"top report lists chains {extra} beyond the 68 scan ports")
    for index in range(SLICES * SLICE_CHAINS):
        own = slice_chains[index % SLICE_CHAINS]
        if index in top_chains:
            expected[index] = top_chains[index]
            if top_chains[index] != own:
                print(f"scan_report: note, top chain {index} {top_chains[index]} differs from slice chain {index % SLICE_CHAINS} {own}")
        else:
            expected[index] = own
    for index in TOP_CHAINS:
        expected[index] = top_chains[index]

# Write one word a chain: length in bits 15:0, parity in bit 16, ahb_clk in bit 20, and a
# lockup latch into the other clock in bit 21
words = []
for index in sorted(expected):
    clock, length, inversions, spill = expected[index]
    if length >= 1 << 16:
        fail(f"chain {index} length {length} does not fit the bench")
    words.append(f"{(length | (inversions % 2) << 16 | (clock == 'ahb_clk') << 20 | bool(spill) << 21):08x}")
    lockup = f", the last {spill} behind a lockup latch" if spill else ""
    print(f"scan_report: chain {index} clock {clock} length {length} inversions {inversions}{lockup}")
out = pathlib.Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(words) + "\n")
print(f"scan_report: {len(words)} chains written to {out}, longest {max(e[1] for e in expected.values())}")
