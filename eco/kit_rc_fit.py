#!/usr/bin/env python3
# Raised wire capacitance by layer group

import argparse
import re
import sys
from collections import defaultdict

GROUPS = {"M1 to M3": ("M1", "M2", "M3"), "M4 to M7": ("M4", "M5", "M6", "M7")}
TARGETS = {"M1 to M3": 0.10, "M4 to M7": 0.06}

# A net's capacitance to wires of other nets on the next layer comes from
# that layer's table, so nets on M4 carry some of the M3 factor (nets with
# 98% of their wire on M4 rose 6.14% on the first closure's final layout).
# The fit also takes length fractions where the rise follows capacitance
# fractions. 0.3 points covers both and stays far below the 4 points between
# the two targets.
TOLERANCE = 0.003

# Nets under 0.1 fF are mostly pin stubs whose few pieces round coarsely
MINIMUM_CAP_PF = 1e-4


def fail(message):
    print(f"check-kit-rc: FAIL, {message}")
    sys.exit(1)


def read_spef(path):
    names = {}
    caps = {}
    resistance = 0.0
    unit = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    fail(f"{path}: cannot parse '{line.strip()}'")
                net = names.get(words[1], words[1])
                caps[net] = float(words[2])
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "names" and re.match(r"\*\d+\s+\S", line):
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif section == "res" and line.strip():
                resistance += float(line.split()[-1])
    if unit is None or not caps:
        fail(f"{path} holds no C_UNIT or no nets")
    return {net: value * unit for net, value in caps.items()}, resistance


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_lengths(path):
    lengths = defaultdict(lambda: defaultdict(float))
    with open(path) as stream:
        text = stream.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    if not start:
        fail(f"{path} has no NETS section")
    end = text.index("END NETS", start.end())
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        net = statement.split()[1]
        for piece in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            piece = piece.split("+")[0]
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            body = " ".join(words[1:])
            if "RECT" in body:
                continue
            points = POINT.findall(body)
            previous = None
            for x, y in points:
                if previous is None:
                    current = (float(x), float(y))
                else:
                    current = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    lengths[net][layer] += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                previous = current
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--installed", required=True)
    parser.add_argument("--raised", required=True)
    arguments = parser.parse_args()

    before, resistance_before = read_spef(arguments.installed)
    after, resistance_after = read_spef(arguments.raised)
    lengths = read_lengths(arguments.def_file)
    print(f"check-kit-rc: {len(before)} nets in each SPEF, {len(lengths)} routed nets in the DEF")
    if set(before) != set(after):
        fail("the two SPEF files hold different nets")

    # Gather the nets with wire on the signal layers
    rows = []
    skipped = defaultdict(int)
    for net, cap in before.items():
        layers = lengths.get(net)
        if not layers:
            skipped["no routed wire"] += 1
            continue
        group_lengths = [sum(layers.get(layer, 0.0) for layer in names) for names in GROUPS.values()]
        total = sum(layers.values())
        if total <= 0 or sum(group_lengths) < total * 0.999:
            skipped["wire beyond M7"] += 1
            continue
        if cap < MINIMUM_CAP_PF:
            skipped["under 0.1 fF"] += 1
            continue
        rows.append((group_lengths[0] / total, group_lengths[1] / total, after[net] / cap - 1.0, cap))
    missing = [net for net in before if net not in lengths and before[net] >= MINIMUM_CAP_PF]
    if missing:
        fail(f"{len(missing)} nets with capacitance have no wire in the DEF, such as {missing[0]}")
    if len(rows) < 1000:
        fail(f"only {len(rows)} nets to fit")
    print("check-kit-rc: fitted " + f"{len(rows)} nets, left out " +
          ", ".join(f"{count} {reason}" for reason, count in sorted(skipped.items())))

    # Fit rise = a * low fraction + b * high fraction by least squares
    sxx = sum(low * low for low, high, rise, cap in rows)
    sxy = sum(low * high for low, high, rise, cap in rows)
    syy = sum(high * high for low, high, rise, cap in rows)
    sxr = sum(low * rise for low, high, rise, cap in rows)
    syr = sum(high * rise for low, high, rise, cap in rows)
    determinant = sxx * syy - sxy * sxy
    if determinant <= 1e-9 * sxx * syy:
        fail("the nets do not separate the two layer groups")
    low_rise = (sxr * syy - syr * sxy) / determinant
    high_rise = (syr * sxx - sxr * sxy) / determinant
    residual = (sum((rise - low_rise * low - high_rise * high) ** 2 for low, high, rise, cap in rows)
                / len(rows)) ** 0.5
    total_rise = sum(after[net] for net in before) / sum(before.values()) - 1.0
    fitted = dict(zip(GROUPS, (low_rise, high_rise)))
    for group, rise in fitted.items():
        print(f"check-kit-rc: {group} rise {rise * 100:.2f}% (target {TARGETS[group] * 100:.0f}%)")
    print(f"check-kit-rc: total rise {total_rise * 100:.2f}%, rms residual {residual * 100:.3f} points")
    change = abs(resistance_after - resistance_before) / resistance_before
    print(f"check-kit-rc: total resistance {resistance_before:.6g} ohm before, {resistance_after:.6g} after")

    # Judge
    problems = []
    for group, rise in fitted.items():
        if abs(rise - TARGETS[group]) > TOLERANCE:
            problems.append(f"{group} rise is {rise * 100:.2f}%, not {TARGETS[group] * 100:.0f}% "
                            f"within {TOLERANCE * 100:.1f} points")
    if not min(TARGETS.values()) <= total_rise <= max(TARGETS.values()):
        problems.append(f"total rise {total_rise * 100:.2f}% lies outside the two targets")
    if change > 1e-6:
        problems.append(f"resistance changed by {change * 100:.4f}%")
    if problems:
        fail("; ".join(problems))
    print(f"check-kit-rc: PASS, M1 to M3 {low_rise * 100:.2f}%, M4 to M7 {high_rise * 100:.2f}%, "
          f"total {total_rise * 100:.2f}%")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail(f"cannot read the inputs ({error})")
