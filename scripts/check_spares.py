#!/usr/bin/env python3
"""Spare distance check and spare map"""

import argparse
import re
import sys

SPARE_NAME = re.compile(r"^spare_([cf])(\d+)_(\d+|tie)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
DOMAINS = {"c": "clk", "f": "fb_clk"}


def kind_of(cell):
    """Name a spare's kind: the function, and the drive for buffers"""
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if base.startswith("BUF"):
        return base
    return re.sub(r"x[0-9p]+$", "", base)


def read_def(path):
    """Give the units and every placed component with its master's size"""
    with open(path) as channel:
        text = channel.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"check_spares: FAIL, {path} has no UNITS line or COMPONENTS section")
    dbu = int(units.group(1))
    components = []
    for line in section.group(1).split(";"):
        line = " ".join(line.split())
        if not line.startswith("- "):
            continue
        match = COMPONENT.match(line)
        if not match:
            sys.exit(f"check_spares: FAIL, unparsed component: {line[:120]}")
        name, cell, _, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), cell, int(x) / dbu, int(y) / dbu, orient))
    return components


def read_widths(lefs):
    """Give each macro's size from the LEF files"""
    sizes = {}
    for path in lefs:
        with open(path) as channel:
            for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", channel.read(), re.M | re.S):
                sizes[name] = (float(width), float(height))
    return sizes


def read_domains(path):
    """Give each scan flop's clock from the chain listing"""
    domains = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header[:5] != ["chain", "position", "flop", "clock", "complemented"]:
            sys.exit(f"check_spares: FAIL, {path} has no chain listing header")
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"check_spares: FAIL, unparsed chain line: {line.strip()}")
            domains[fields[2].replace("\\", "")] = fields[3]
    return domains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kinds", required=True, help="comma-separated spare kinds that every island holds")
    parser.add_argument("--gate-limit", type=float, required=True, help="um to the nearest spare of each gate kind")
    parser.add_argument("--flop-limit", type=float, required=True, help="um to the nearest spare flop of the own clock")
    parser.add_argument("--unit-registers", type=int, default=100, help="units with this many registers need an island")
    parser.add_argument("--map", help="write the spare map here")
    parser.add_argument("--used", help="file of spares that a change has used, one a line")
    args = parser.parse_args()

    print(f"check_spares: reading {args.def_file}")
    sizes = read_widths(args.lef)
    components = read_def(args.def_file)
    domains = read_domains(args.chains)
    used = set()
    if args.used:
        with open(args.used) as channel:
            used = {line.strip() for line in channel if line.strip()}
        print(f"check_spares: {len(used)} spares used by a change, left out of the distances")
    failures = 0
    passes = 0

    def center(component):
        name, cell, x, y, orient = component
        if cell not in sizes:
            sys.exit(f"check_spares: FAIL, no LEF size for {cell}")
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    # Sort spares by kind and registers by clock
    spares = {}
    islands = {}
    spare_rows = []
    registers = []
    for component in components:
        name, cell = component[0], component[1]
        match = SPARE_NAME.match(name)
        if match:
            domain = DOMAINS[match.group(1)]
            island = f"spare_{match.group(1)}{match.group(2)}"
            x, y = center(component)
            islands.setdefault(island, []).append((x, y))
            spare_rows.append((name, cell, component[2], component[3], component[4], island, domain))
            if match.group(3) == "tie" or name in used:
                continue
            kind = kind_of(cell)
            if kind == "SDFH":
                kind = f"SDFH on {domain}"
            spares.setdefault(kind, []).append((x, y))
        elif cell.startswith("SDFH"):
            if name not in domains:
                print(f"FAIL: register {name} is in no scan chain")
                failures += 1
                continue
            registers.append((name, domains[name]) + center(component))
    if not registers:
        sys.exit("check_spares: FAIL, no register found")
    print(f"check_spares: {len(registers)} registers, {len(spare_rows)} spare cells in {len(islands)} islands")
    missing = used - {row[0] for row in spare_rows}
    for name in sorted(missing):
        print(f"FAIL: used spare {name} is not in the layout")
        failures += 1

    # Every island holds every kind
    kinds = args.kinds.split(",")
    for kind in kinds + ["SDFH on clk", "SDFH on fb_clk"]:
        if kind not in spares:
            print(f"FAIL: no spare of kind {kind}")
            failures += 1
    for kind in sorted(spares):
        if kind.split(" ")[0] not in kinds + ["SDFH"]:
            print(f"FAIL: spare kind {kind} is not among {args.kinds}")
            failures += 1

    # Distance from each register to the nearest spare of each kind
    def nearest(x, y, points, rank=0):
        distances = sorted(abs(x - px) + abs(y - py) for px, py in points)
        return distances[min(rank, len(distances) - 1)]

    print(f"{'kind':<18} {'spares':>6} {'worst um':>9} {'limit':>6} {'second':>7}  worst register")
    for kind in sorted(spares):
        if kind.startswith("SDFH on "):
            domain = kind.split(" ")[2]
            pool = [register for register in registers if register[1] == domain]
            limit = args.flop_limit
        else:
            pool = registers
            limit = args.gate_limit
        if not pool:
            print(f"FAIL: no register on the clock of {kind}")
            failures += 1
            continue
        worst, worst_name = max((nearest(x, y, spares[kind]), name) for name, _, x, y in pool)
        per_island = len(spares[kind]) // max(len(islands), 1)
        second = max(nearest(x, y, spares[kind], 1 if per_island < 2 else 2) for _, _, x, y in pool)
        verdict = "ok:  " if worst <= limit else "FAIL:"
        print(f"{verdict} {kind:<13} {len(spares[kind]):>6} {worst:>9.1f} {limit:>6.1f} {second:>7.1f}  {worst_name}")
        if worst <= limit:
            passes += 1
        else:
            failures += 1

    # Each unit's register box holds an island
    units = {}
    for name, _, x, y in registers:
        units.setdefault(name.split(".")[0], []).append((x, y))
    centers = {island: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for island, points in islands.items()}
    for unit, points in sorted(units.items()):
        if len(points) < args.unit_registers:
            reach = max(min(abs(x - cx) + abs(y - cy) for cx, cy in centers.values()) for x, y in points)
            text = f"{unit}: {len(points)} registers, each within {reach:.1f} um of an island"
            if reach <= args.gate_limit:
                print(f"ok:   {text}")
                passes += 1
            else:
                print(f"FAIL: {text}")
                failures += 1
            continue
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        cut = len(points) // 20
        box = (xs[cut], ys[cut], xs[-1 - cut], ys[-1 - cut])
        inside = [island for island, (x, y) in centers.items() if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        text = f"{unit}: {len(points)} registers in {box[0]:.0f} to {box[2]:.0f} by {box[1]:.0f} to {box[3]:.0f} um, {len(inside)} islands"
        if inside:
            print(f"ok:   {text}")
            passes += 1
        else:
            print(f"FAIL: {text}")
            failures += 1

    # Spare map
    if args.map:
        with open(args.map, "w") as channel:
            channel.write(f"# Spare cells of {args.def_file}, written by scripts/check_spares.py\n")
            state = "\tstate" if args.used else ""
            channel.write(f"instance\tcell\tx_um\ty_um\torient\tisland\tclock_domain{state}\n")
            for name, cell, x, y, orient, island, domain in sorted(spare_rows, key=lambda row: (row[5], row[0])):
                state = ("\tused" if name in used else "\tfree") if args.used else ""
                channel.write(f"{name}\t{cell}\t{x:.3f}\t{y:.3f}\t{orient}\t{island}\t{domain}{state}\n")
        print(f"check_spares: wrote {len(spare_rows)} spares to {args.map}")

    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
