#!/usr/bin/env python3
# Cell count by unit

import argparse
import re
import sys
from collections import defaultdict

MISSION_CELLS = 52000

MODULE_RE = re.compile(r"^\s*module\s+(\\\S+|\w+)\s*\(")
ENDMODULE_RE = re.compile(r"^\s*endmodule\b")
INSTANCE_RE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|[\w$]+)\s*\($")
BUFFER_RE = re.compile(r"^(BUF|HB|TIE)")
FLOP_RE = re.compile(r"^(DFF|SDF)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def unit_name(module):
    # The slang frontend names each copy of a module after its instance path
    return module.split("$", 1)[0]


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE_RE.match(line)
            if match:
                current = plain(match.group(1))
                modules[current] = []
                continue
            if ENDMODULE_RE.match(line):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE_RE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                modules[current].append(plain(match.group(1)))
    return modules


def count(modules, module, memo):
    if module in memo:
        return memo[module]
    cells = 0
    logic = 0
    flops = 0
    for cell_type in modules[module]:
        if cell_type in modules:
            sub_cells, sub_logic, sub_flops = count(modules, cell_type, memo)
            cells += sub_cells
            logic += sub_logic
            flops += sub_flops
        else:
            cells += 1
            if not BUFFER_RE.match(cell_type):
                logic += 1
            if FLOP_RE.match(cell_type):
                flops += 1
    memo[module] = (cells, logic, flops)
    return memo[module]


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a synthesized netlist by unit.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="fluke_qrd")
    parser.add_argument("--package", default="rtl/qrd_pkg.sv")
    args = parser.parse_args()

    print(f"count_cells: reading {args.netlist}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"count_cells: no module {args.top}")
    memo = {}

    # Sum the copies of each module, own cells and cells below
    units = defaultdict(lambda: [0, 0, 0, 0, 0])
    instance_count = defaultdict(int)

    def walk(module):
        for cell_type in modules[module]:
            if cell_type in modules:
                instance_count[cell_type] += 1
                walk(cell_type)

    walk(args.top)
    instance_count[args.top] = 1
    for module, copies in instance_count.items():
        own = sum(1 for cell_type in modules[module] if cell_type not in modules)
        own_logic = sum(1 for cell_type in modules[module]
                        if cell_type not in modules and not BUFFER_RE.match(cell_type))
        cells, logic, flops = count(modules, module, memo)
        unit = units[unit_name(module)]
        unit[0] += copies
        unit[1] += own * copies
        unit[2] += own_logic * copies
        unit[3] += cells * copies
        unit[4] += flops * copies

    total, total_logic, total_flops = count(modules, args.top, memo)
    print(f"{'Unit':<22} {'Copies':>6} {'Own cells':>10} {'Logic':>8} {'With lower units':>17} {'Flip-flops':>11}")
    for name in sorted(units, key=lambda name: -units[name][3]):
        copies, own, own_logic, cells, flops = units[name]
        print(f"{name:<22} {copies:>6} {own:>10} {own_logic:>8} {cells:>17} {flops:>11}")
    print(f"{'Total':<22} {'':>6} {total:>10} {total_logic:>8} {'':>17} {total_flops:>11}")
    print("Logic leaves out buffers and tie cells. Flip-flops count every DFF and SDF cell, with lower units.")

    # Weigh the rotate processor count against the mission size
    num_rot = None
    try:
        with open(args.package) as package:
            match = re.search(r"NUM_ROT\s*=\s*(\d+)", package.read())
            num_rot = int(match.group(1)) if match else None
    except OSError:
        pass
    rotate = units.get("qrd_rotate")
    if num_rot and rotate and rotate[0]:
        per_rotate = rotate[3] // rotate[0]
        print(f"Rotate processor: {per_rotate} cells each, NUM_ROT = {num_rot}")
        options = {}
        for candidate in (2, 3):
            options[candidate] = total + (candidate - num_rot) * per_rotate
            basis = "counted" if candidate == num_rot else "estimated"
            print(f"NUM_ROT = {candidate}: {options[candidate]} cells ({basis}), "
                  f"{options[candidate] - MISSION_CELLS:+d} against {MISSION_CELLS}")
        nearest = min(options, key=lambda candidate: abs(options[candidate] - MISSION_CELLS))
        print(f"Nearest to {MISSION_CELLS}: NUM_ROT = {nearest}")
    else:
        print("count_cells: no qrd_rotate in the netlist, NUM_ROT not weighed")


if __name__ == "__main__":
    main()
