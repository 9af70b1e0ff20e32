#!/usr/bin/env python3
# Kit update writer

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time
from multiprocessing import Pool

# Wire capacitance factors by routing layer
CAP_FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}
LAYER_GROUPS = [("M1 to M3", [1, 2, 3]), ("M4 to M7", [4, 5, 6, 7])]

# The platform's signal wire value is an average over the layers, so it takes
# the capacitance-weighted factor of the flow's signal layers (M2 to M7). The
# clock tree is routed on M4 to M7 alone.
SIGNAL_LAYERS = [2, 3, 4, 5, 6, 7]
CLOCK_FACTOR = 1.06

FLAVOURS = {"LVT": "L", "RVT": "R", "SLVT": "SL", "SRAM": "SRAM"}
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
STACK_LIMIT = 3

RULE_SEQUENTIAL = "SLVT sequential"
RULE_STACK = "three-transistor stack"


class KitError(Exception):
    pass


def fail(message):
    raise KitError(message)


# Read and write files, keeping gzip files compressed
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", newline="") as stream:
        return stream.read()


def write_text(path, text):
    data = text.encode("utf-8")
    if path.endswith(".gz"):
        # mtime 0 and no file name in the header keep the output repeatable
        data = gzip.compress(data, compresslevel=6, mtime=0)
    with open(path, "wb") as stream:
        stream.write(data)


# Liberty structure

TOKEN = re.compile(r'/\*.*?\*/|"[^"]*"|[{}]', re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
HEADER = re.compile(r"([A-Za-z_]\w*)\s*\(([^()]*)\)\s*$")
LOOSE_ATTRIBUTES = re.compile(r"(?:\s*[A-Za-z_]\w*\s*:[^;\n]*\n)*\s*")
ATTRIBUTE = re.compile(r'([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;"\n]*?)\s*(?:;|\n)')


def group_header(text, boundary, end, path):
    """Give a group's name, argument and the offset where its header starts

    Statements before the header end in a semicolon, or in a new line for a
    simple attribute, which some of the kit's cells use for their area.
    """
    semicolon = text.rfind(";", boundary, end)
    start = boundary if semicolon < 0 else semicolon + 1
    segment = COMMENT.sub(lambda match: " " * len(match.group()), text[start:end])
    match = HEADER.search(segment)
    if not match or not LOOSE_ATTRIBUTES.fullmatch(segment[:match.start()]):
        line = text.count("\n", 0, end) + 1
        fail(f"{path}:{line}: cannot parse the group header '{segment.strip()[:60]}'")
    return match.group(1), match.group(2).strip().strip('"').strip(), start + match.start()


def scan_liberty(text, path):
    """Find the library's cells, their pins' attributes and sequential groups"""
    library = None
    cells = []
    stack = []
    boundary = 0
    for match in TOKEN.finditer(text):
        token = match.group()
        position = match.start()
        if token.startswith("/*"):
            boundary = match.end()
        elif token == "{":
            name, argument, start = group_header(text, boundary, position, path)
            depth = len(stack)
            if depth == 0:
                if name != "library" or library is not None:
                    fail(f"{path}: expected one library group, found '{name}'")
                library = argument
            if stack and stack[-1]["own"] is not None:
                parent = stack[-1]
                parent["own"].append(text[parent["mark"]:start])
            entry = {"name": name, "argument": argument, "mark": match.end(), "own": None}
            if depth == 1 and name == "cell":
                line_start = text.rfind("\n", 0, start) + 1
                if text[line_start:start].strip():
                    line_start = start
                entry.update(own=[], pins=[], groups=set(), start=line_start)
            elif depth == 2 and stack[-1]["name"] == "cell" and name == "pin":
                entry["own"] = []
            if name in SEQUENTIAL_GROUPS:
                for outer in stack:
                    if outer["name"] == "cell":
                        outer["groups"].add(name)
            stack.append(entry)
            boundary = match.end()
        elif token == "}":
            if not stack:
                line = text.count("\n", 0, position) + 1
                fail(f"{path}:{line}: unmatched closing brace")
            entry = stack.pop()
            if entry["own"] is not None:
                entry["own"].append(text[entry["mark"]:position])
            if stack and stack[-1]["own"] is not None:
                stack[-1]["mark"] = match.end()
            if entry["name"] == "pin" and stack and stack[-1]["name"] == "cell":
                attributes = dict(ATTRIBUTE.findall("".join(entry["own"])))
                stack[-1]["pins"].append((entry["argument"], attributes))
            elif entry["name"] == "cell" and len(stack) == 1:
                end = match.end()
                if text.startswith("\n", end):
                    end += 1
                elif text.startswith("\r\n", end):
                    end += 2
                attributes = dict(ATTRIBUTE.findall("".join(entry["own"])))
                cells.append({
                    "name": entry["argument"],
                    "start": entry["start"],
                    "end": end,
                    "pins": entry["pins"],
                    "groups": sorted(entry["groups"]),
                    "clock_gating": "clock_gating_integrated_cell" in attributes,
                })
            boundary = match.end()
    if stack:
        fail(f"{path}: {len(stack)} groups are not closed at the end of the file")
    if library is None:
        fail(f"{path}: no library group")
    names = [cell["name"] for cell in cells]
    if len(set(names)) != len(names):
        fail(f"{path}: a cell is defined twice")
    return library, cells


# Boolean functions, evaluated over every input assignment at once

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


class FunctionParser:
    def __init__(self, text, inputs):
        self.inputs = inputs
        self.size = 1 << len(inputs)
        self.full = (1 << self.size) - 1
        self.tokens = []
        for name, constant, symbol in FUNCTION_TOKEN.findall(text.strip()):
            if symbol and symbol.isspace():
                continue
            self.tokens.append(name or constant or symbol)
        self.index = 0
        self.text = text

    def variable(self, name):
        if name not in self.inputs:
            fail(f"function '{self.text}' names '{name}', which is no input pin")
        bit = self.inputs.index(name)
        mask = 0
        for assignment in range(self.size):
            if assignment >> bit & 1:
                mask |= 1 << assignment
        return mask

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        value = self.expression()
        if self.peek() is not None:
            fail(f"cannot parse the function '{self.text}' at '{self.peek()}'")
        return value

    def expression(self):
        value = self.term()
        while self.peek() in ("+", "|"):
            self.take()
            value |= self.term()
        return value

    def term(self):
        value = self.exclusive()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                value &= self.exclusive()
            elif token is not None and token not in ("+", "|", ")", "^"):
                value &= self.exclusive()
            else:
                return value

    def exclusive(self):
        value = self.unary()
        while self.peek() == "^":
            self.take()
            value ^= self.unary()
        return value

    def unary(self):
        if self.peek() == "!":
            self.take()
            return self.full ^ self.unary()
        value = self.atom()
        while self.peek() == "'":
            self.take()
            value = self.full ^ value
        return value

    def atom(self):
        token = self.take()
        if token == "(":
            value = self.expression()
            if self.take() != ")":
                fail(f"unbalanced parentheses in the function '{self.text}'")
            return value
        if token == "0":
            return 0
        if token == "1":
            return self.full
        if token is None or not re.match(r"[A-Za-z_]", token):
            fail(f"cannot parse the function '{self.text}' at '{token}'")
        return self.variable(token)


def truth(table, assignment):
    return table >> assignment & 1


def unateness(table, count):
    """Give +1 where the function rises with every input, -1 where it falls, 0 otherwise"""
    rising = falling = True
    for bit in range(count):
        for assignment in range(1 << count):
            if assignment >> bit & 1:
                continue
            low = truth(table, assignment)
            high = truth(table, assignment | 1 << bit)
            if high < low:
                rising = False
            if high > low:
                falling = False
    if rising and not falling:
        return 1
    if falling and not rising:
        return -1
    return 0


def stack_depths(network, count):
    """Longest series chain of the pull-down (network true) and pull-up networks

    The network is the monotone function that conducts to ground. A series
    path of the pull-down network is a prime implicant, and one of the
    pull-up network (its dual) is a prime implicate, so the depths are the
    largest of each.
    """
    pull_down = pull_up = 0
    for assignment in range(1 << count):
        ones = [bit for bit in range(count) if assignment >> bit & 1]
        zeros = [bit for bit in range(count) if not assignment >> bit & 1]
        if truth(network, assignment):
            if all(not truth(network, assignment & ~(1 << bit)) for bit in ones):
                pull_down = max(pull_down, len(ones))
        elif all(truth(network, assignment | 1 << bit) for bit in zeros):
            pull_up = max(pull_up, len(zeros))
    return pull_down, pull_up


def classify(cell):
    """Sort a combinational cell by the form of its function"""
    inputs = [name for name, attributes in cell["pins"] if attributes.get("direction") == "input"]
    outputs = [(name, attributes["function"].strip('"')) for name, attributes in cell["pins"]
               if attributes.get("direction") == "output" and "function" in attributes]
    if len(outputs) != 1 or len(inputs) < 2:
        return None
    function = outputs[0][1]
    table = FunctionParser(function, inputs).parse()
    count = len(inputs)
    polarity = unateness(table, count)
    if polarity == 0:
        return None
    full = (1 << (1 << count)) - 1
    network = table ^ full if polarity < 0 else table
    pull_down, pull_up = stack_depths(network, count)
    if pull_down == 0:
        return None
    if pull_down == 1:
        form = "NOR" if polarity < 0 else "OR"
    elif pull_up == 1:
        form = "NAND" if polarity < 0 else "AND"
    else:
        form = "AOI/OAI" if polarity < 0 else "AO or OA"
    return {"form": form, "function": function, "pull_down": pull_down, "pull_up": pull_up}


def sequential_kind(cell):
    if cell["clock_gating"]:
        return "clock gate"
    if {"ff", "ff_bank"} & set(cell["groups"]):
        return "flip-flop"
    if {"latch", "latch_bank"} & set(cell["groups"]):
        return "latch"
    return "state table"


# Liberty files

LIBERTY_NAME = re.compile(r"asap7sc7p5t_[A-Za-z0-9]+_(LVT|RVT|SLVT|SRAM)_(SS|TT|FF)_")


def filter_liberty(job):
    source, target = job
    started = time.time()
    text = read_text(source)
    library, cells = scan_liberty(text, source)
    match = LIBERTY_NAME.match(os.path.basename(source))
    flavour = match.group(1) if match else None
    report = {"file": os.path.basename(source), "library": library, "flavour": flavour,
              "cells": len(cells), "removed": [], "kept": [], "notes": []}
    if flavour:
        suffix = "_ASAP7_75t_" + FLAVOURS[flavour]
        for cell in cells:
            if not cell["name"].endswith(suffix):
                fail(f"{source}: cell {cell['name']} is not of the {flavour} flavour")
    removed = []
    for cell in cells:
        reason = None
        sequential = cell["groups"] or cell["clock_gating"]
        if flavour and sequential:
            kinds = list(cell["groups"]) + (["clock_gating_integrated_cell"] if cell["clock_gating"] else [])
            if flavour == "SLVT":
                reason = {"rule": RULE_SEQUENTIAL, "detail": " ".join(kinds), "kind": sequential_kind(cell)}
        elif flavour:
            shape = classify(cell)
            if shape and shape["form"] == "AOI/OAI" and max(shape["pull_down"], shape["pull_up"]) >= STACK_LIMIT:
                reason = {"rule": RULE_STACK, "detail": shape["function"],
                          "pull_down": shape["pull_down"], "pull_up": shape["pull_up"]}
            elif shape and (shape["form"] == "AOI/OAI" or max(shape["pull_down"], shape["pull_up"]) >= STACK_LIMIT):
                report["notes"].append({"cell": cell["name"], **shape})
        if reason:
            removed.append(cell)
            report["removed"].append({"cell": cell["name"], **reason})
        else:
            report["kept"].append(cell["name"])
    if removed:
        pieces = []
        position = 0
        for cell in removed:
            pieces.append(text[position:cell["start"]])
            position = cell["end"]
        pieces.append(text[position:])
        written = "".join(pieces)
        library_again, remaining = scan_liberty(written, target)
        if library_again != library or [cell["name"] for cell in remaining] != report["kept"]:
            fail(f"{target}: the filtered library does not hold exactly the kept cells")
        write_text(target, written)
    else:
        shutil.copyfile(source, target)
    report["seconds"] = round(time.time() - started, 1)
    return report


# LEF files

MACRO = re.compile(r"^MACRO\s+(\S+)\s*$", re.M)


def filter_lef(source, target, banned):
    with open(source, newline="") as stream:
        text = stream.read()
    pieces = []
    position = 0
    macros = removed = 0
    for match in MACRO.finditer(text):
        name = match.group(1)
        macros += 1
        ending = re.compile(r"^END\s+" + re.escape(name) + r"\s*$", re.M).search(text, match.end())
        if not ending:
            fail(f"{source}: MACRO {name} has no END {name}")
        if name in banned:
            pieces.append(text[position:match.start()])
            position = ending.end()
            while text.startswith("\n", position) and text.startswith("\n", position + 1):
                position += 1
            if text.startswith("\n", position):
                position += 1
            removed += 1
    pieces.append(text[position:])
    if not text.rstrip().endswith("END LIBRARY"):
        fail(f"{source}: no END LIBRARY at the end")
    with open(target, "w", newline="") as stream:
        stream.write("".join(pieces))
    return macros, removed


# Layer RC of the flow

SET_LAYER_RC = re.compile(r"set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*")
SET_VIA_RC = re.compile(r"set_layer_rc\s+-via\s+V\d+\s+-resistance\s+\S+\s*")
SET_WIRE_RC = re.compile(r"set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*")


def scale_set_rc(source, target):
    with open(source) as stream:
        lines = stream.read().split("\n")
    capacitance = {}
    for line in lines:
        match = SET_LAYER_RC.fullmatch(line)
        if match:
            capacitance[int(match.group(1))] = float(match.group(3))
    if sorted(capacitance) != sorted(CAP_FACTORS):
        fail(f"{source}: expected set_layer_rc on M1 to M7, found M{sorted(capacitance)}")
    signal_factor = sum(capacitance[layer] * CAP_FACTORS[layer] for layer in SIGNAL_LAYERS) / \
        sum(capacitance[layer] for layer in SIGNAL_LAYERS)
    written = ["# Wire capacitance raised 10% on M1 to M3 and 6% on M4 to M7 by eco/kit_update.py"]
    changes = []
    for number, line in enumerate(lines, 1):
        layer = SET_LAYER_RC.fullmatch(line)
        wire = SET_WIRE_RC.fullmatch(line)
        if layer:
            metal = int(layer.group(1))
            factor = CAP_FACTORS[metal]
            value = float(layer.group(3)) * factor
            line = f"set_layer_rc -layer M{metal} -resistance {layer.group(2)} -capacitance {value:.5E}"
            changes.append(f"M{metal} x{factor:.4f}")
        elif wire:
            kind = wire.group(1)
            factor = signal_factor if kind == "signal" else CLOCK_FACTOR
            value = float(wire.group(3)) * factor
            line = f"set_wire_rc -{kind} -resistance {wire.group(2)} -capacitance {value:.5E}"
            changes.append(f"{kind} wire x{factor:.4f}")
        elif not (line.strip() == "" or line.lstrip().startswith("#") or SET_VIA_RC.fullmatch(line)):
            fail(f"{source}:{number}: cannot parse '{line}'")
        written.append(line)
    with open(target, "w") as stream:
        stream.write("\n".join(written))
    return changes, signal_factor


# Extraction rules
#
# In every OVER, UNDER, DIAGUNDER and OVER n UNDER m table of a wire on
# "Metal n", a row holds the spacing, the coupling capacitance, the fringe
# capacitance and the resistance, all per unit length. Columns 2 and 3 are
# scaled by that metal's factor, and columns 1 and 4 are kept as written.
# RESOVER tables hold resistance alone: two spacings, a third column that is
# zero, and the resistance, so they are kept whole. Their last row repeats the
# first spacing in the third column, because the rules writer folds column 2
# into column 3 on the last row of every table. For the same reason the last
# row of a capacitance table holds coupling plus fringe in column 3, and is
# scaled alike.

RULE_LINES = [
    ("title", re.compile(r"Extraction Rules for OpenRCX")),
    ("setting", re.compile(r"(DIAGMODEL \w+|LayerCount \d+|DensityRate [\d. ]+|DensityModel \d+|END DensityModel \d+)")),
    ("section", re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)")),
    ("widths", re.compile(r"WIDTH Table \d+ entries:[\d. ]*")),
    ("table", re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+|Metal (\d+) OVER \d+ UNDER \d+")),
    ("dist", re.compile(r"DIST count (\d+) width [\d.]+( diag_width [\d.]+ diag_dist [\d.]+)?")),
    ("end", re.compile(r"END DIST")),
]
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
RULE_ROW = re.compile(rf"({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})")


def scale_value(text, factor):
    value = float(text)
    if value == 0.0 or factor == 1.0:
        return text
    return f"{value * factor:.6g}"


def scale_rules(source, target, factors=CAP_FACTORS):
    with open(source, newline="") as stream:
        lines = stream.read().split("\n")
    written = []
    table_metal = table_kind = None
    rows_expected = rows_seen = None
    scaled_rows = {}
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if rows_expected is not None:
            if stripped == "END DIST":
                if rows_seen != rows_expected:
                    fail(f"{source}:{number}: table holds {rows_seen} rows, its header says {rows_expected}")
                rows_expected = None
                written.append(line)
                continue
            row = RULE_ROW.fullmatch(stripped)
            if not row:
                fail(f"{source}:{number}: cannot parse the table row '{stripped}'")
            rows_seen += 1
            spacing, coupling, fringe, resistance = row.groups()
            if table_kind == "RESOVER":
                if float(fringe) not in (0.0, float(spacing)):
                    fail(f"{source}:{number}: a RESOVER row holds an unexpected third column")
            else:
                factor = factors.get(table_metal, 1.0)
                coupling = scale_value(coupling, factor)
                fringe = scale_value(fringe, factor)
                if factor != 1.0:
                    scaled_rows[table_metal] = scaled_rows.get(table_metal, 0) + 1
                line = f"{spacing} {coupling} {fringe} {resistance}"
            written.append(line)
            continue
        if stripped == "":
            written.append(line)
            continue
        kind = None
        for name, pattern in RULE_LINES:
            match = pattern.fullmatch(stripped)
            if match:
                kind = name
                break
        if kind is None:
            fail(f"{source}:{number}: cannot parse '{stripped}'")
        if kind == "table":
            table_metal = int(match.group(1) or match.group(3))
            table_kind = match.group(2) or "OVERUNDER"
        elif kind == "dist":
            if table_metal is None:
                fail(f"{source}:{number}: a table without its Metal line")
            rows_expected = int(match.group(1))
            rows_seen = 0
        elif kind == "end":
            fail(f"{source}:{number}: END DIST outside a table")
        written.append(line)
    if rows_expected is not None:
        fail(f"{source}: the last table is not closed")
    with open(target, "w", newline="") as stream:
        stream.write("\n".join(written))
    return scaled_rows


# Read check of the written kit

READ_SCRIPT = """\
foreach file $lefs {
  read_lef $file
}
foreach lib [[ord::get_db] getLibs] {
  puts "lef [$lib getName] [llength [$lib getMasters]]"
}
foreach file $libraries {
  read_liberty $file
}
foreach library [get_libs *] {
  set name [get_name $library]
  puts "liberty $name [llength [get_lib_cells -quiet $name/*]]"
}
"""


def read_check(work, lefs, libraries, reports, macros, workers):
    os.makedirs(work, exist_ok=True)
    shares = [libraries[index::workers] for index in range(workers)]
    jobs = []
    for index, share in enumerate(shares):
        script = os.path.join(work, f"read_{index}.tcl")
        with open(script, "w") as stream:
            stream.write("set lefs {" + (" ".join(lefs) if index == 0 else "") + "}\n")
            stream.write("set libraries {" + " ".join(share) + "}\n")
            stream.write(READ_SCRIPT)
        log = open(os.path.join(work, f"read_{index}.log"), "w")
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script]
        jobs.append((subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), log, script))
    seen_libraries = {}
    seen_lefs = {}
    for process, log, script in jobs:
        code = process.wait()
        log.close()
        with open(log.name) as stream:
            text = stream.read()
        if code != 0 or re.search(r"\[ERROR", text):
            fail(f"reading the kit failed, see {log.name}")
        for kind, name, count in re.findall(r"^(lef|liberty) (\S+) (\d+)$", text, re.M):
            (seen_lefs if kind == "lef" else seen_libraries)[name] = int(count)
    for report in reports:
        expected = len(report["kept"])
        found = seen_libraries.get(report["library"])
        if found is None:
            fail(f"{report['file']}: the written library was not read")
        if found != expected:
            fail(f"{report['file']}: read {found} cells, {expected} were written")
    for lef in lefs:
        name = os.path.splitext(os.path.basename(lef))[0]
        if macros.get(name) and seen_lefs.get(name) != macros[name]:
            fail(f"{lef}: read {seen_lefs.get(name)} macros, {macros[name]} were written")
    return len(seen_libraries)


# Plan section

PLAN_TEXT = """\
Late kit update
===============

The late kit update is taken by ECO on a copy of the installed ASAP7
platform, which ``make kit`` writes to ``build/kit_update/kit/`` with the
platform's own file names. The flow runs on it unchanged: you set
``FLOW_PLATFORM=build/kit_update/kit`` for the stage. The copy is written
again whenever the writer or a file of the installed platform changes.

Every Liberty file and cell LEF of the platform is filtered, in each
threshold voltage including the SRAM one. The cell GDS, the KLayout
technology files, the cell models and the other platform files are copied
unchanged, so the GDS still holds the layouts of the banned cells. The
DFHV2X flip-flops have a LEF but no Liberty, so the rule cannot judge them
and they are kept. No stage of the flow reads their LEF.

Banned cells
------------

A yield finding bars two kinds of cell:

- every SLVT sequential cell, which is every cell whose Liberty holds an
  ``ff``, ``latch``, ``statetable`` or ``clock_gating_integrated_cell``
  group or attribute (flip-flops, scan flops, latches and clock gates);
- every AOI and OAI cell, in every threshold voltage, with three
  transistors in series in its pull-down or its pull-up network.

An AOI or OAI cell is a single-stage complex gate, so its function is the
complement of an AND-OR expression of its inputs. The writer computes each
cell's truth table from its Liberty function. A cell whose function falls in
every input, and that is neither an inverter, a NAND nor a NOR, is taken as
an AOI or OAI gate. Its pull-down network conducts where the complement is
true, so the longest series chain of that network is the largest prime
implicant of the complement, and that of the pull-up network is the largest
prime implicate. A cell is banned where either depth is 3 or more. This is
the stricter reading of a three-input stack, so both readings are met.
AOI21 and AOI22 keep a depth of 2 in both networks and stay.

The SLVT sequential library of each corner is left with no cells. It is kept
as a library with its header and templates, so that the flow and sign-off
read the same list of files as before. OpenSTA reads it as a library of no
cells, and the layout stages skip it with a warning. Note that a
``set_dont_use`` pattern that names this library then matches nothing.

The table below is written by ``eco/kit_update.py`` from the installed
Liberty. The depths are those of the pull-down and pull-up networks.

{banned_table}

Cells that are not banned
-------------------------

The non-inverting AO and OA cells and the AND, OR, NAND and NOR cells are
no AOI or OAI cells, so the rule does not ban them, even where a network of
theirs has a depth of 3 or more. An AO or OA cell is an AOI or OAI stage
followed by an inverter, and an AND or OR cell is a NAND or NOR stage
followed by an inverter. The table lists these cells with the depths of
their first stage. The inverting majority gate (MAJI) and the AOI21, AOI22,
OAI21 and OAI22 cells keep a depth of 2 and stay.

{note_table}

Raised wire capacitance
-----------------------

Wire capacitance is raised on M1 to M3 by 10% and on M4 to M7 by 6%.
Resistance is unchanged, and M8 and M9 are unchanged.

{rc_table}

In the extraction rules every coupling and fringe value of a wire on each
layer is scaled in every table (OVER, UNDER, DIAGUNDER and OVER with UNDER).
The resistance tables are copied as they are.

``make check-kit-rc`` extracts the final layout with the installed and the
raised rules and fits the rise of each net's wire capacitance to the
fractions of its wire length on M1 to M3 and on M4 to M7, by least squares
over the nets of 0.1 fF or more. Each fitted rise must lie within 0.3 points
of its factor, the rise of the total wire capacitance must lie between the
two, and the total wire resistance must not change. The tolerance covers the
capacitance that a net takes from wires of other nets on the next layer,
which is scaled by that layer's factor. ``make check-kit-rc-fault`` runs the
same check on an unscaled copy of the rules and must see both rises fail.
"""


def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL|SRAM)$", "", cell)


def flavour_of(cell):
    suffix = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", cell).group(1)
    return {value: key for key, value in FLAVOURS.items()}[suffix]


def write_plan(path, banned, notes, signal_factor):
    order = ["LVT", "RVT", "SLVT", "SRAM"]
    stacks = {}
    sequential = {}
    for cell, entry in banned.items():
        target = stacks if entry["rule"] == RULE_STACK else sequential
        target.setdefault(base_name(cell), {"flavours": set(), "entry": entry})["flavours"].add(flavour_of(cell))
    rows = []
    for name in sorted(stacks):
        item = stacks[name]
        flavours = ", ".join(sorted(item["flavours"], key=order.index))
        rows.append((name, "AOI or OAI", flavours, item["entry"]["pull_down"], item["entry"]["pull_up"]))
    for name in sorted(sequential):
        item = sequential[name]
        flavours = ", ".join(sorted(item["flavours"], key=order.index))
        rows.append((name, item["entry"]["kind"], flavours, "-", "-"))
    banned_table = rst_table(("Cell", "Kind", "Flavours", "Pull-down", "Pull-up"), rows)
    note_rows = {}
    for entry in notes.values():
        if entry["form"] == "AOI/OAI":
            continue
        item = note_rows.setdefault(base_name(entry["cell"]), {"flavours": set(), "entry": entry})
        item["flavours"].add(flavour_of(entry["cell"]))
    note_table = rst_table(("Cell", "Kind", "Flavours", "Pull-down", "Pull-up"), [
        (name, item["entry"]["form"], ", ".join(sorted(item["flavours"], key=order.index)),
         item["entry"]["pull_down"], item["entry"]["pull_up"])
        for name, item in sorted(note_rows.items())])
    rc_rows = [(f"M{layer}", f"{CAP_FACTORS[layer]:.2f}") for layer in sorted(CAP_FACTORS)]
    rc_rows.append(("Signal wire estimate", f"{signal_factor:.4f}"))
    rc_rows.append(("Clock wire estimate", f"{CLOCK_FACTOR:.2f}"))
    rc_table = rst_table(("Layer", "Capacitance factor"), rc_rows)
    rc_table += ("\n\nThe signal wire estimate of ``setRC.tcl`` is an average over the layers, so it\n"
                 "takes the factor of the signal layers (M2 to M7) weighted by their\n"
                 "capacitance. The clock tree is routed on M4 to M7.")
    with open(path, "w") as stream:
        stream.write(PLAN_TEXT.format(banned_table=banned_table, note_table=note_table, rc_table=rc_table))


# Whole kit

def main():
    parser = argparse.ArgumentParser(description="Write the updated kit")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit_update/kit")
    parser.add_argument("--work", default="build/kit_work")
    parser.add_argument("--plan", default="build/kit_work/plan_kit_update.rst")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    started = time.time()

    platform = os.path.abspath(arguments.platform)
    if not os.path.isfile(os.path.join(platform, "rcx_patterns.rules")):
        fail(f"{platform} is no ASAP7 platform")
    out = os.path.abspath(arguments.out)
    staging = out + ".new"
    if os.path.exists(staging):
        shutil.rmtree(staging)

    # Copy the tree, leaving the files that are rewritten below
    liberty = []
    lefs = []
    copied = 0
    for folder, subfolders, files in os.walk(platform):
        subfolders.sort()
        relative = os.path.relpath(folder, platform)
        os.makedirs(os.path.join(staging, relative), exist_ok=True)
        for name in sorted(files):
            source = os.path.join(folder, name)
            target = os.path.join(staging, relative, name)
            # Write a link inside the platform as a plain copy of its target
            if os.path.islink(source):
                real = os.path.realpath(source)
                if os.path.commonpath([real, os.path.realpath(platform)]) != os.path.realpath(platform):
                    fail(f"{source} links out of the platform")
            if not os.path.isfile(source):
                fail(f"{source} is no plain file")
            if relative == os.path.join("lib", "NLDM") and re.search(r"\.lib(\.gz)?$", name):
                liberty.append((source, target))
            elif relative == "lef" and name.endswith(".lef"):
                lefs.append((source, target))
            elif name in ("setRC.tcl", "rcx_patterns.rules") and relative == ".":
                continue
            else:
                shutil.copyfile(source, target)
                copied += 1
    print(f"kit: copied {copied} platform files unchanged")

    # Filter every Liberty file
    with Pool(arguments.jobs) as pool:
        reports = pool.map(filter_liberty, liberty, chunksize=1)
    banned = {}
    notes = {}
    for report in reports:
        for entry in report["removed"]:
            known = banned.setdefault(entry["cell"], entry)
            if known["rule"] != entry["rule"] or known.get("pull_down") != entry.get("pull_down"):
                fail(f"{entry['cell']} is banned differently in {report['file']}")
        for entry in report["notes"]:
            notes.setdefault(entry["cell"], entry)
        status = "no cells left" if not report["kept"] else f"{len(report['kept'])} kept"
        print(f"liberty {report['file']}: {report['cells']} cells, {len(report['removed'])} removed, "
              f"{status} ({report['seconds']} s)")
    for report in reports:
        kept = set(report["kept"])
        if kept & set(banned):
            fail(f"{report['file']} keeps {sorted(kept & set(banned))[0]}, which another corner bans")

    # Filter the cell LEFs to match
    kept_macros = {}
    for source, target in lefs:
        macros, removed = filter_lef(source, target, banned)
        kept_macros[os.path.splitext(os.path.basename(source))[0]] = macros - removed
        if removed:
            print(f"lef {os.path.basename(source)}: {macros} macros, {removed} removed")
    lef_names = set()
    for source, _ in lefs:
        with open(source) as stream:
            lef_names.update(MACRO.findall(stream.read()))
    missing = sorted(cell for cell in banned if cell not in lef_names)
    if missing:
        fail(f"banned cells without a LEF macro: {', '.join(missing[:5])}")

    # Scale the layer RC and the extraction rules
    changes, signal_factor = scale_set_rc(os.path.join(platform, "setRC.tcl"), os.path.join(staging, "setRC.tcl"))
    print("setRC.tcl: capacitance " + ", ".join(changes))
    scaled = scale_rules(os.path.join(platform, "rcx_patterns.rules"), os.path.join(staging, "rcx_patterns.rules"))
    for group, layers in LAYER_GROUPS:
        rows = sum(scaled.get(layer, 0) for layer in layers)
        factor = CAP_FACTORS[layers[0]]
        print(f"rcx_patterns.rules: {group} coupling and fringe x{factor:.2f} in {rows} rows")
    if sorted(scaled) != sorted(CAP_FACTORS):
        fail(f"rcx_patterns.rules: capacitance rows found on M{sorted(scaled)} only")

    # List the banned cells
    order = {RULE_SEQUENTIAL: 0, RULE_STACK: 1}
    with open(os.path.join(staging, "banned_cells.txt"), "w") as stream:
        stream.write("# Banned cells of the kit update, written by eco/kit_update.py from the Liberty\n")
        stream.write("# cell flavour rule detail\n")
        for cell, entry in sorted(banned.items(), key=lambda item: (order[item[1]["rule"]], item[0])):
            if entry["rule"] == RULE_STACK:
                detail = f"pull-down {entry['pull_down']} pull-up {entry['pull_up']}"
            else:
                detail = entry["detail"]
            stream.write(f"{cell} {flavour_of(cell)} {entry['rule'].replace(' ', '_')} {detail}\n")
    count = {rule: sum(entry["rule"] == rule for entry in banned.values()) for rule in order}
    print(f"banned: {count[RULE_SEQUENTIAL]} SLVT sequential cells, {count[RULE_STACK]} AOI and OAI cells "
          f"with a stack of {STACK_LIMIT} or more")
    for cell, entry in sorted(banned.items()):
        if entry["rule"] == RULE_STACK and cell.endswith("_L"):
            print(f"  {base_name(cell):16s} pull-down {entry['pull_down']} pull-up {entry['pull_up']}")
    for cell, entry in sorted(notes.items()):
        if cell.endswith("_L"):
            form = "AOI or OAI" if entry["form"] == "AOI/OAI" else entry["form"]
            print(f"  not banned: {base_name(cell):14s} {form:10s} "
                  f"pull-down {entry['pull_down']} pull-up {entry['pull_up']}")

    # Read the written kit back
    kit_lefs = [os.path.join(staging, "lef", name) for name in
                ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL", "SRAM")]
                + [f"{sram}.lef" for sram in ("fakeram_256x64", "fakeram7_128x64", "fakeram7_64x28")]]
    read_check(os.path.join(arguments.work, "read_check"), kit_lefs, [target for _, target in liberty],
               reports, kept_macros, arguments.jobs)
    print(f"read check: {len(reports)} libraries and {len(kit_lefs)} LEFs read back, cell counts match")
    for library in reports:
        if not library["kept"]:
            print(f"read check: {library['library']} reads as a library with no cells")

    # Swap the new kit in
    old = out + ".old"
    if os.path.exists(old):
        shutil.rmtree(old)
    if os.path.exists(out):
        os.rename(out, old)
    os.rename(staging, out)
    if os.path.exists(old):
        shutil.rmtree(old)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.plan)), exist_ok=True)
    write_plan(arguments.plan, banned, notes, signal_factor)
    print(f"plan section: {arguments.plan}")
    print(f"kit: wrote {out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except KitError as error:
        print(f"kit: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
