#!/usr/bin/env python3
# Keep-out opening in an abstract

import argparse
import pathlib
import re
import sys


def fail(text):
    print(f"carve: FAIL {text}")
    sys.exit(1)


# Cut a box out of a rectangle, leaving up to four strips
def subtract(rect, box):
    x0, y0, x1, y1 = rect
    bx0, by0, bx1, by1 = box
    if bx1 <= x0 or bx0 >= x1 or by1 <= y0 or by0 >= y1:
        return [rect]
    pieces = []
    if bx0 > x0:
        pieces.append((x0, y0, bx0, y1))
    if bx1 < x1:
        pieces.append((bx1, y0, x1, y1))
    if by0 > y0:
        pieces.append((max(x0, bx0), y0, min(x1, bx1), by0))
    if by1 < y1:
        pieces.append((max(x0, bx0), by1, min(x1, bx1), y1))
    return pieces


parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--keepout", required=True, help="file with x0 y0 x1 y1 in um")
parser.add_argument("--keep", nargs="+", required=True, help="layers that stay obstructed over the keep-out")
parser.add_argument("--out", required=True)
args = parser.parse_args()

box = [float(value) for value in pathlib.Path(args.keepout).read_text().split()]
if len(box) != 4:
    fail(f"{args.keepout} does not hold one box")
lines = pathlib.Path(args.lef).read_text().splitlines()

# Rewrite the rectangles of the obstruction section
result = []
layer = None
inside = False
carved = set()
for line in lines:
    stripped = line.strip()
    if stripped == "OBS":
        inside = True
    elif inside and stripped == "END":
        inside = False
    elif inside and (match := re.match(r"LAYER (\S+) ;", stripped)):
        layer = match.group(1)
    elif inside and layer not in args.keep and (match := re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", stripped)):
        rect = tuple(float(value) for value in match.groups())
        indent = line[:len(line) - len(line.lstrip())]
        pieces = subtract(rect, box)
        if pieces != [rect]:
            carved.add(layer)
        for piece in pieces:
            result.append(indent + "RECT  " + " ".join(f"{value:g}" for value in piece) + " ;")
        continue
    result.append(line)
if not carved:
    fail(f"no obstruction of {args.lef} covers the keep-out")

# Check that no obstruction below the kept layers enters the keep-out
layer = None
inside = False
for line in result:
    stripped = line.strip()
    if stripped == "OBS":
        inside = True
    elif inside and stripped == "END":
        inside = False
    elif inside and (match := re.match(r"LAYER (\S+) ;", stripped)):
        layer = match.group(1)
    elif inside and layer not in args.keep and (match := re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", stripped)):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        if x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]:
            fail(f"{layer} still enters the keep-out: {stripped}")
pathlib.Path(args.out).write_text("\n".join(result) + "\n")
print(f"carve: keep-out {' '.join(f'{value:g}' for value in box)} um opened on {len(carved)} layers"
      f" ({', '.join(sorted(carved))}), {', '.join(args.keep)} kept, in {args.out}")
