#!/usr/bin/env python3
"""Wiring changes between two DEF files of one design"""

import argparse
import re
import sys


def read_sections(path):
    sections = {"NETS": {}, "SPECIALNETS": {}}
    components = []
    current = None
    inside_components = False
    entry = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in sections and len(words) > 1 and words[1].isdigit():
                current = sections[words[0]]
                continue
            if words[0] == "COMPONENTS" and len(words) > 1:
                inside_components = True
                continue
            if words[0] == "END":
                if len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                    current = None
                if len(words) > 1 and words[1] == "COMPONENTS":
                    inside_components = False
                continue
            if inside_components:
                components.append(line.strip())
                continue
            if current is None:
                continue
            if words[0] == "-":
                entry = words[1]
                current[entry] = []
            if entry is None:
                raise ValueError(f"{path}: net line outside an entry: {line.strip()}")
            current[entry].append(line.strip())
    if not sections["NETS"]:
        raise ValueError(f"{path}: no NETS section")
    return sections, components


def layers(lines):
    found = set()
    for line in lines:
        for match in re.finditer(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
            found.add(match.group(1))
        for match in re.finditer(r"\b(VIA\d\d)\w*", line):
            found.add("V" + match.group(1)[3])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--changed", help="file of the nets whose pins changed, one a line; any other change fails")
    args = parser.parse_args()

    try:
        start, start_components = read_sections(args.start)
        final, final_components = read_sections(args.final)
    except (OSError, ValueError) as error:
        print(f"wires: FAIL: {error}")
        return 2
    changed = set()
    if args.changed:
        with open(args.changed) as handle:
            changed = {line.strip() for line in handle if line.strip()}

    # Compare each signal net's entry, and collect the layers of the changed ones
    names = set(start["NETS"]) | set(final["NETS"])
    differing = sorted(name for name in names if start["NETS"].get(name) != final["NETS"].get(name))
    others = [name for name in differing if name not in changed]
    touched = set()
    for name in differing:
        touched |= layers(start["NETS"].get(name, [])) | layers(final["NETS"].get(name, []))
    special = sorted(name for name in set(start["SPECIALNETS"]) | set(final["SPECIALNETS"])
                     if start["SPECIALNETS"].get(name) != final["SPECIALNETS"].get(name))

    print(f"wires: {len(start['NETS'])} nets in the start, {len(final['NETS'])} in the final layout")
    print(f"wires: {len(differing)} nets with other wiring, {len(others)} of them without changed pins")
    for name in others:
        print(f"wires: also changed: {name}")
    print(f"wires: layers in their wiring, before or after: {' '.join(sorted(touched)) or 'none'}")
    print(f"wires: {len(special)} special nets differ{': ' + ' '.join(special) if special else ''}")
    print(f"wires: components {'the same' if start_components == final_components else 'differ'}")
    if args.changed is None:
        return 0
    faults = len(others) + len(special) + (start_components != final_components)
    print(f"wires: {'FAIL' if faults else 'PASS'}: {len(others)} other nets, {len(special)} special nets "
          f"and {'the' if start_components != final_components else 'no'} components changed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
