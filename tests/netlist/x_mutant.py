#!/usr/bin/env python3
# Netlist copy with one output driven by an uninitialised flop

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", required=True)
parser.add_argument("--port", required=True, help="one-bit output to cut from its driver")
parser.add_argument("--clock", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = pathlib.Path(args.netlist).read_text()

# Find the module and its port declarations
header = re.search(rf"^module\s+{re.escape(args.module)}\s*\(", text, re.M)
if not header:
    sys.exit(f"x_mutant: module {args.module} not found in {args.netlist}")
end = text.index("endmodule", header.end())
body = text[header.end():end]
ports = re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\]\s*)?([\w,\s]+);", body, re.M)
declared = []
for direction, width, names in ports:
    for name in names.split(","):
        declared.append((direction, (width or "").strip(), name.strip()))
if not any(name == args.port and direction == "output" and not width for direction, width, name in declared):
    sys.exit(f"x_mutant: {args.module} has no one-bit output {args.port}")
if not any(name == args.clock and direction == "input" for direction, _, name in declared):
    sys.exit(f"x_mutant: {args.module} has no input {args.clock}")

# Rename the original module and wrap it
# The flop feeds its own QN back to D and has no reset, so a four-state
# simulator keeps it at X for ever.
inner = f"{args.module}_netsim_inner"
copy = text[:header.start()] + re.sub(rf"^module\s+{re.escape(args.module)}\b", f"module {inner}", text[header.start():], count=1, flags=re.M)
names = [name for _, _, name in declared]
lines = [f"module {args.module} ({', '.join(names)});"]
for direction, width, name in declared:
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
lines.append(f"  wire netsim_cut_{args.port};")
lines.append(f"  wire netsim_x_{args.port};")
connections = [f"    .{name}({'netsim_cut_' + name if name == args.port else name})" for name in names]
lines.append(f"  {inner} u_inner (\n" + ",\n".join(connections) + "\n  );")
lines.append(f"  DFFHQNx1_ASAP7_75t_R netsim_x_flop (.CLK({args.clock}), .D(netsim_x_{args.port}), .QN(netsim_x_{args.port}));")
lines.append(f"  assign {args.port} = netsim_x_{args.port};")
lines.append("endmodule")

out = pathlib.Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(copy + "\n" + "\n".join(lines) + "\n")
print(f"x_mutant: {args.module}.{args.port} now comes from an uninitialised flop on {args.clock}, written to {out}")
