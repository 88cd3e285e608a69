#!/usr/bin/env python3
"""Hold a streamed GDS to the DEF that it was streamed from."""

import argparse
import collections
import os
import re
import sys

import klayout.db as kdb

# KLayout reports a missing LEF, macro or via only as a warning and still writes the GDS, so every
# warning of the stream fails it. The one exception is the SRAMs' empty placeholder cells, which
# def2stream.py lists when they match the platform's GDS_ALLOW_EMPTY.
PLACEHOLDER = re.compile(r"^\[WARNING\] LEF Cell '(\S+)' ignored\. Matches GDS_ALLOW_EMPTY\.$")
# The router's stubs at the SRAM pins end in segments shorter than half the wire width, which
# KLayout joins into one shape with a warning. The shapes are written, so those lines are counted
# and printed but do not fail the stream.
JOINED = re.compile(r"^Warning: Joining path \(or parts of it\) because of short-edged begin or end segments")
TROUBLE = re.compile(r"warning|error|exception|not found|invalid|missing", re.IGNORECASE)
KEYWORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP"}


def read_log(path, allow_empty):
    problems = []
    joined = 0
    with open(path) as log:
        lines = log.read().splitlines()
    if not any(line.startswith("[INFO] No orphan cells") for line in lines):
        problems.append(f"{path}: the stream did not finish")
    for line in lines:
        placeholder = PLACEHOLDER.match(line)
        if placeholder and allow_empty and re.match(allow_empty, placeholder.group(1)):
            continue
        if JOINED.match(line):
            joined += 1
            continue
        if TROUBLE.search(line):
            problems.append(f"{path}: {line}")
    return problems, joined


def def_statements(path):
    """Statements of the DEF's COMPONENTS, VIAS, NETS and SPECIALNETS, as (section, tokens)."""
    wanted = {"COMPONENTS", "VIAS", "NETS", "SPECIALNETS"}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] in wanted:
                    section = tokens[0]
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                section = None
                continue
            for token in tokens:
                if token == ";":
                    yield section, statement
                    statement = []
                else:
                    statement.append(token)


def lef_vias(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                tokens = line.split()
                if len(tokens) >= 2 and tokens[0].upper() == "VIA":
                    names.add(tokens[1])
    return names


def count_vias(statement, known, counts, unknown):
    """Via placements in the routing of one net, by via name."""
    index = 0
    while index < len(statement) - 1:
        if statement[index] != ")":
            index += 1
            continue
        index += 1

        # A point may carry a stack of vias, one name after the other
        while index < len(statement):
            token = statement[index]
            if token == "MASK":
                index += 2
                if index >= len(statement):
                    return
                token = statement[index]
            if token in KEYWORDS or token[0] in "(+;":
                break
            placements = 1
            step = 1
            if index + 4 < len(statement) and statement[index + 1] == "DO":
                placements = int(statement[index + 2]) * int(statement[index + 4])
                step = 8
            if token not in known:
                unknown.add(token)
            counts[token] += placements
            index += step


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "")
    problems, joined = read_log(args.log, allow_empty)

    # Database side
    # The DEF's VIAS section comes ahead of its nets.
    masters = collections.Counter()
    known = lef_vias(args.lef)
    vias = collections.Counter()
    unknown = set()
    for section, statement in def_statements(args.def_file):
        if section == "COMPONENTS":
            masters[statement[2]] += 1
        elif section == "VIAS":
            known.add(statement[1])
        else:
            count_vias(statement, known, vias, unknown)
    for name in sorted(unknown):
        problems.append(f"via {name} is in no LEF and not in the DEF's VIAS")

    # Layout side
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        problems.append(f"top cells are {tops}, expected {args.top} alone")
    placed = collections.Counter()
    top = layout.cell(args.top)
    if top is not None:
        for instance in top.each_inst():
            placed[layout.cell(instance.cell_index).name] += instance.size()
    for cell in layout.each_cell():
        if cell.is_empty() and not (allow_empty and re.match(allow_empty, cell.name)):
            problems.append(f"cell {cell.name} is empty in the GDS")

    # Cells
    for master, count in sorted(masters.items()):
        if placed[master] != count:
            problems.append(f"{master}: {count} in the DEF, {placed[master]} in the GDS")

    # Vias
    # The DEF reader names the cell of via V after its definition, VIA_V.
    for via, count in sorted(vias.items()):
        if placed["VIA_" + via] != count:
            problems.append(f"via {via}: {count} in the DEF, {placed['VIA_' + via]} in the GDS")
    for name in sorted(placed):
        if name in masters or (name.startswith("VIA_") and name[4:] in vias):
            continue
        problems.append(f"{name}: {placed[name]} in the GDS, none in the DEF")

    cells = sum(masters.values())
    placements = sum(vias.values())
    print(f"{args.gds}: {cells} cells of {len(masters)} masters, {placements} vias of {len(vias)} kinds, "
          f"{layout.cells()} cells in the library, {joined} paths joined by the stream")
    for problem in problems[:50]:
        print(f"ERROR {problem}")
    if len(problems) > 50:
        print(f"ERROR ... {len(problems) - 50} more")
    if problems or not cells:
        sys.exit(1)


if __name__ == "__main__":
    main()
