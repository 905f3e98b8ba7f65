#!/usr/bin/env python3
"""Flop counts by clock and read-path fanout of a flat yosys netlist."""
import argparse
import json
import re
from collections import Counter, defaultdict

# Output pins of kit cells, whose directions the netlist may leave out
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

# Read-path flops, by cell name (the synthesis script names each flop after its register)
READ_PATH = [
    r"^u_core_regs\.(rdata|read_merge|read_done_low|read_done_high|core_read_word|core_read_valid|select_status"
    r"|select_low|select_high|read_decoded|read_take|read_index|read_addr|\w+_read_strobe)\b",
    r"^u_(line_sync|motion_fe|resample_sched)\.(read_take|read_index|read_decoded|read_select|read_word|read_valid)\b",
    r"^u_ahb_bridge\.(ahb_hrdata|select_id|select_low|select_high)\b",
]

# Registers and ports that steer a read: addresses, strobes, selects and access states
CONTROL = [
    r"^u_core_regs\.(access_addr|access|read_addr|read_index|read_take|read_decoded|select_\w+|read_done_\w+"
    r"|\w+_read_strobe|core_read_valid)\b",
    r"^u_(line_sync|motion_fe|resample_sched)\.(read_take|read_index|read_decoded|read_select|read_valid)\b",
    r"^u_ahb_bridge\.(state|local_word|select_\w+)\b",
    r"^ahb_(haddr|hsel|htrans|hready|hwrite|hsize)\b",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dcr_top")
    parser.add_argument("--list", type=int, default=12)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        module = json.load(handle)["modules"][args.top]

    names = defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            names[bit].append(label)
    for bit in names:
        names[bit].sort(key=lambda label: (label.startswith("$"), len(label)))

    drivers = {}
    loads = defaultdict(list)
    flops = {}
    for cell_name, cell in module["cells"].items():
        is_flop = cell["type"].startswith("DFF")
        for port, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(port, "output" if port in CELL_OUTPUTS else "input")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = cell_name
                else:
                    loads[bit].append((cell_name, port))
        if is_flop:
            flops[cell_name] = cell

    # Count flops by clock
    clocks = Counter()
    for cell in flops.values():
        clock = cell["connections"]["CLK"][0]
        clocks[names[clock][0] if clock in names else str(clock)] += 1
    print("flops by clock:")
    for clock, count in sorted(clocks.items()):
        print(f"  {clock:24s} {count}")
    print(f"  {'total':24s} {sum(clocks.values())}")

    # Walk the D cones of the read-path flops back to flops and ports
    patterns = [re.compile(pattern) for pattern in READ_PATH]

    read_flops = {name for name in flops if any(p.search(name) for p in patterns)}
    print(f"read-path flops: {len(read_flops)}")

    cone_cells = set(read_flops)
    cone_nets = set()
    stack = []
    for name in read_flops:
        stack.extend(module["cells"][name]["connections"]["D"])
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in cone_nets:
            continue
        cone_nets.add(bit)
        driver = drivers.get(bit)
        if driver is None or driver in flops:
            continue
        cone_cells.add(driver)
        cell = module["cells"][driver]
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port, "output" if port in CELL_OUTPUTS else "input") == "input":
                stack.extend(bits)

    # Name a net by its register, or by the registers and ports one gate behind it
    def source(bit):
        driver = drivers.get(bit)
        if driver is None:
            return names.get(bit, [str(bit)])[0]
        if driver in flops:
            return driver.split("$")[0]
        cell = module["cells"][driver]
        inputs = []
        for port, bits in sorted(cell["connections"].items()):
            if cell.get("port_directions", {}).get(port, "output" if port in CELL_OUTPUTS else "input") != "input":
                continue
            for other in bits:
                inner = drivers.get(other)
                if inner in flops:
                    inputs.append(inner.split("$")[0])
                elif inner is None:
                    inputs.append(names.get(other, [str(other)])[0])
                else:
                    inputs.append(module["cells"][inner]["type"].split("_")[0])
        return f"{cell['type'].split('_')[0]}({', '.join(inputs)})"

    # Select and decode nets: nets of the read cones that depend on a read's address, strobe or
    # select. Data words, resets and clocks are left out.
    controls = [re.compile(pattern) for pattern in CONTROL]
    steered = {}

    def is_steered(bit):
        if bit in steered:
            return steered[bit]
        steered[bit] = False
        driver = drivers.get(bit)
        if driver is None:
            result = any(c.search(names.get(bit, [""])[0]) for c in controls)
        elif driver in flops:
            result = any(c.search(driver) for c in controls)
        else:
            cell = module["cells"][driver]
            result = any(is_steered(other)
                         for port, bits in cell["connections"].items()
                         if cell.get("port_directions", {}).get(port, "output" if port in CELL_OUTPUTS else "input") == "input"
                         for other in bits if isinstance(other, int))
        steered[bit] = result
        return result

    rows = []
    for bit in cone_nets:
        label = source(bit)
        if re.search(r"rst|clk", label) or not is_steered(bit):
            continue
        inside = sum(1 for cell, _ in loads[bit] if cell in cone_cells)
        rows.append((len(loads[bit]), inside, label))
    rows.sort(reverse=True)
    print("largest select and decode fanouts on the read path (loads, loads inside the path, net):")
    for total, inside, label in rows[:args.list]:
        print(f"  {total:4d} {inside:4d}  {label}")

if __name__ == "__main__":
    main()
