#!/usr/bin/env python3
"""Pin tables of the block's LEF abstract, by edge, for the integration notes."""

import argparse
import hashlib
import os
import re
import sys
import textwrap

EDGES = ["west", "east", "south", "north"]
ACROSS = {"west": "south to north", "east": "south to north", "south": "west to east", "north": "west to east"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "OUTPUT TRISTATE": "out"}
SUPPLY_USES = ("POWER", "GROUND")
TOLERANCE = 0.0005
NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;$")
BUS = re.compile(r"^(.*)\[(\d+)\]$")


class LefError(Exception):
    pass


def fail(number, message):
    raise LefError(f"line {number}: {message}")


def parse(path):
    macro = None
    pin = None
    port = None
    layer = None
    obstruction = None
    units = False
    macros = []

    with open(path) as lef:
        lines = lef.readlines()
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        keyword = words[0]

        # Header and units
        if macro is None:
            if units:
                if line == "END UNITS":
                    units = False
                elif not re.fullmatch(r"(DATABASE MICRONS|TIME NANOSECONDS|CAPACITANCE PICOFARADS|"
                                      r"RESISTANCE OHMS|POWER MILLIWATTS|CURRENT MILLIAMPS|VOLTAGE VOLTS|"
                                      r"FREQUENCY MEGAHERTZ)\s+\d+\s*;", line):
                    fail(number, f"cannot parse '{line}' in UNITS")
            elif line == "UNITS":
                units = True
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and line.endswith(";"):
                pass
            elif keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
                macros.append(macro)
            elif line == "END LIBRARY":
                break
            else:
                fail(number, f"cannot parse '{line}'")
            continue

        # Shapes of a port or of the obstructions
        if port is not None or obstruction is not None:
            shapes = port if port is not None else obstruction
            if line == "END":
                if layer is not None and not shapes[layer]:
                    fail(number, f"layer {layer} has no RECT")
                if port is not None:
                    if not port:
                        fail(number, f"a port of pin {pin['name']} has no LAYER")
                    pin["ports"].append(port)
                    port = None
                else:
                    for name, boxes in obstruction.items():
                        macro["obstructions"].setdefault(name, []).extend(boxes)
                    obstruction = None
                layer = None
            elif keyword == "LAYER" and len(words) >= 3 and words[-1] == ";":
                if layer is not None and not shapes[layer]:
                    fail(number, f"layer {layer} has no RECT")
                layer = words[1]
                shapes.setdefault(layer, [])
            elif keyword == "RECT":
                match = RECT.match(line)
                if not match:
                    fail(number, f"cannot parse '{line}'")
                if layer is None:
                    fail(number, "RECT before any LAYER")
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                shapes[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword in ("POLYGON", "VIA", "PATH"):
                fail(number, f"{keyword} shapes are not supported")
            else:
                fail(number, f"cannot parse '{line}'")
            continue

        # Pin
        if pin is not None:
            if keyword == "END" and len(words) == 2:
                if words[1] != pin["name"]:
                    fail(number, f"END {words[1]} inside pin {pin['name']}")
                if not pin["ports"]:
                    fail(number, f"pin {pin['name']} has no PORT")
                if pin["direction"] is None:
                    fail(number, f"pin {pin['name']} has no DIRECTION")
                pin = None
            elif keyword == "DIRECTION" and words[-1] == ";":
                direction = " ".join(words[1:-1])
                if direction not in DIRECTIONS:
                    fail(number, f"unknown direction '{direction}'")
                pin["direction"] = direction
            elif keyword == "USE" and len(words) == 3 and words[2] == ";":
                pin["use"] = words[1]
            elif keyword in ("SHAPE", "MUSTJOIN") or keyword.startswith("ANTENNA"):
                if words[-1] != ";":
                    fail(number, f"cannot parse '{line}'")
            elif line == "PORT":
                port = {}
            else:
                fail(number, f"cannot parse '{line}'")
            continue

        # Macro
        if keyword == "END" and len(words) == 2:
            if words[1] != macro["name"]:
                fail(number, f"END {words[1]} inside macro {macro['name']}")
            if macro["size"] is None:
                fail(number, f"macro {macro['name']} has no SIZE")
            macro = None
        elif keyword == "SIZE":
            match = re.fullmatch(rf"SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", line)
            if not match:
                fail(number, f"cannot parse '{line}'")
            macro["size"] = (float(match.group(1)), float(match.group(2)))
        elif keyword == "ORIGIN":
            match = re.fullmatch(rf"ORIGIN\s+({NUMBER})\s+({NUMBER})\s*;", line)
            if not match:
                fail(number, f"cannot parse '{line}'")
            macro["origin"] = (float(match.group(1)), float(match.group(2)))
        elif keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE") and words[-1] == ";":
            pass
        elif keyword == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                fail(number, f"pin {words[1]} appears twice")
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": [], "line": number}
            macro["pins"][words[1]] = pin
        elif line == "OBS":
            obstruction = {}
        else:
            fail(number, f"cannot parse '{line}'")

    if units or pin is not None or port is not None or obstruction is not None or macro is not None:
        raise LefError("the file ends inside a statement")
    if len(macros) != 1:
        raise LefError(f"expected one MACRO, found {len(macros)}")
    macro = macros[0]
    if macro["origin"] != (0.0, 0.0):
        raise LefError(f"macro {macro['name']} has ORIGIN {macro['origin']}, not 0 0")
    return macro


def edge_of(box, size, name):
    x1, y1, x2, y2 = box
    width, height = size
    touching = []
    if abs(x1) < TOLERANCE:
        touching.append("west")
    if abs(x2 - width) < TOLERANCE:
        touching.append("east")
    if abs(y1) < TOLERANCE:
        touching.append("south")
    if abs(y2 - height) < TOLERANCE:
        touching.append("north")
    if len(touching) != 1:
        where = "on no edge" if not touching else "on the corner of " + " and ".join(touching)
        raise LefError(f"pin {name} at ({x1}, {y1}) ({x2}, {y2}) is {where}")
    return touching[0]


def signal_pins(macro):
    pins = []
    for name, pin in macro["pins"].items():
        if pin["use"] in SUPPLY_USES:
            continue
        shapes = [(layer, box) for port in pin["ports"] for layer, boxes in port.items() for box in boxes]
        if len(shapes) != 1:
            raise LefError(f"pin {name} (line {pin['line']}) has {len(shapes)} shapes, not one")
        layer, box = shapes[0]
        edge = edge_of(box, macro["size"], name)
        if edge in ("west", "east"):
            position = 0.5 * (box[1] + box[3])
        else:
            position = 0.5 * (box[0] + box[2])
        match = BUS.match(name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        pins.append({"name": name, "base": base, "index": index, "layer": layer, "edge": edge,
                     "position": position, "direction": DIRECTIONS[pin["direction"]],
                     "width": box[2] - box[0], "height": box[3] - box[1]})
    if not pins:
        raise LefError("no signal pin")

    # Two pins at one place on one layer
    seen = {}
    for pin in pins:
        key = (pin["edge"], pin["layer"], round(pin["position"], 3))
        if key in seen:
            raise LefError(f"pins {seen[key]} and {pin['name']} overlap on the {pin['edge']} edge")
        seen[key] = pin["name"]
    return pins


def indices(values):
    runs = []
    for value in sorted(values, reverse=True):
        if runs and runs[-1][1] == value + 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return [f"{high}:{low}" if high != low else f"{high}" for high, low in runs]


def row(edge, base, layer, direction, members, mixed):
    ordered = sorted(members, key=lambda pin: pin["position"])
    numbers = [pin["index"] for pin in ordered]
    if numbers[0] is None:
        name = base
        order = ""
    else:
        name = f"{base}[{','.join(indices(numbers))}]"
        if len(members) == 1:
            order = ""
        elif numbers == sorted(numbers):
            order = "ascending"
        elif numbers == sorted(numbers, reverse=True):
            order = "descending"
        else:
            order = "not in bit order"
    return {"edge": edge, "name": name, "layer": layer, "direction": direction, "order": order, "mixed": mixed,
            "first": ordered[0]["position"], "last": ordered[-1]["position"], "count": len(members)}


def groups(pins):
    found = {}
    for pin in pins:
        key = (pin["edge"], pin["base"] if pin["index"] is not None else pin["name"], pin["layer"],
               pin["direction"])
        found.setdefault(key, []).append(pin)
    along = {edge: sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["position"])
             for edge in EDGES}

    # A bus is split where other pins lie between its bits, unless that leaves runs of scattered bits
    rows = []
    for (edge, base, layer, direction), members in found.items():
        names = {pin["name"] for pin in members}
        runs = [[]]
        for pin in along[edge]:
            if pin["name"] in names:
                runs[-1].append(pin)
            elif runs[-1]:
                runs.append([])
        runs = [run for run in runs if run]
        scattered = members[0]["index"] is not None and any(
            len(indices(pin["index"] for pin in run)) > 3 for run in runs)
        if len(runs) == 1 or scattered:
            rows.append(row(edge, base, layer, direction, members, len(runs) > 1))
        else:
            rows.extend(row(edge, base, layer, direction, run, False) for run in runs)
    return rows


def number(value):
    text = f"{value:,.3f}"
    return text[:-1] if text.endswith("0") else text


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines + [""]


def supplies(macro):
    found = []
    for name, pin in macro["pins"].items():
        if pin["use"] not in SUPPLY_USES:
            continue
        for layer in sorted({layer for port in pin["ports"] for layer in port}):
            boxes = [box for port in pin["ports"] for box in port.get(layer, [])]
            vertical = [box for box in boxes if box[3] - box[1] > box[2] - box[0]]
            if vertical and len(vertical) != len(boxes):
                raise LefError(f"pin {name} mixes vertical and horizontal straps on {layer}")
            if vertical:
                centres = sorted(0.5 * (box[0] + box[2]) for box in boxes)
                widths = {round(box[2] - box[0], 3) for box in boxes}
                span = (min(box[1] for box in boxes), max(box[3] for box in boxes), "y")
            else:
                centres = sorted(0.5 * (box[1] + box[3]) for box in boxes)
                widths = {round(box[3] - box[1], 3) for box in boxes}
                span = (min(box[0] for box in boxes), max(box[2] for box in boxes), "x")
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            found.append([
                f"``{name}``", pin["use"].lower(), layer, str(len(boxes)), "vertical" if vertical else "horizontal",
                f"{'x' if vertical else 'y'} {number(centres[0])} to {number(centres[-1])}",
                " to ".join(number(value) for value in sorted({min(pitches), max(pitches)})) if pitches else "",
                " to ".join(number(value) for value in sorted({min(widths), max(widths)})),
                f"{span[2]} {number(span[0])} to {number(span[1])}",
            ])
    return found


def write(macro, pins, lef_path, out_path):
    with open(lef_path, "rb") as lef:
        digest = hashlib.sha256(lef.read()).hexdigest()[:12]
    width, height = macro["size"]
    lines = [
        f".. Generated by scripts/pin_table.py from {os.path.basename(lef_path)} (sha256 {digest}). Do not edit.",
        "",
        f"The abstract of ``{macro['name']}`` is {number(width)} x {number(height)} um, with its origin at the "
        "south-west corner. A position is the centre of a pin along its edge in um from the origin, measured in "
        "y on the west and east edges and in x on the south and north edges.",
        "",
    ]

    # Pin shapes and spacing
    shapes = {(round(min(pin["width"], pin["height"]), 3), round(max(pin["width"], pin["height"]), 3))
              for pin in pins}
    if len(shapes) == 1:
        across, depth = shapes.pop()
        lines.append(f"Every signal pin is {number(across)} um wide and reaches {number(depth)} um into the block.")
    else:
        lines.append("The signal pins differ in size, and the abstract gives each one.")
    spacings = []
    for layer in sorted({pin["layer"] for pin in pins}):
        gaps = []
        for edge in EDGES:
            places = sorted(pin["position"] for pin in pins if pin["layer"] == layer and pin["edge"] == edge)
            gaps.extend(b - a for a, b in zip(places, places[1:]))
        if gaps:
            spacings.append(f"{number(min(gaps))} um apart on {layer}")
    if spacings:
        lines[-1] += " Neighbouring pins are at least " + " and ".join(spacings) + "."
    rows = groups(pins)
    if any(row["order"] == "not in bit order" for row in rows):
        lines[-1] += " Some buses are not in bit order along the edge, and the abstract gives each bit's position."
    if any(row["mixed"] for row in rows):
        lines[-1] += (" A bus whose bits are scattered among other pins is listed once, over its whole span,"
                      " and marked as mixed.")
    lines.append("")

    # One table for each edge
    adornment = "^"
    for edge in EDGES:
        members = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row["first"], row["name"]))
        if not members:
            continue
        count = sum(row["count"] for row in members)
        title = f"{edge.capitalize()} edge"
        lines += [title, adornment * len(title), ""]
        lines.append(f"{count} pin{'s' if count > 1 else ''}, listed from {ACROSS[edge]}.")
        lines.append("")
        body = []
        for row in members:
            if row["first"] == row["last"]:
                place = number(row["first"])
            else:
                place = f"{number(row['first'])} to {number(row['last'])}"
            order = f"{row['order']}, mixed" if row["mixed"] else row["order"]
            body.append([f"``{row['name']}``", row["direction"], row["layer"], place, order])
        lines += table(["Pins", "Direction", "Layer", "Position (um)", "Bit order"], body)
    empty = [edge for edge in EDGES if not any(row["edge"] == edge for row in rows)]
    if empty:
        lines.append("The " + " and ".join(empty) + f" edge{'s have' if len(empty) > 1 else ' has'} no pins.")
        lines.append("")

    # Supplies and obstructions
    title = "Supply pins"
    lines += [title, adornment * len(title), ""]
    straps = supplies(macro)
    if not straps:
        raise LefError("no POWER or GROUND pin")
    lines += table(["Net", "Use", "Layer", "Straps", "Direction", "Centres (um)", "Pitch (um)", "Width (um)",
                    "Extent (um)"], straps)
    if macro["obstructions"]:
        parts = []
        for layer, boxes in macro["obstructions"].items():
            x1 = min(box[0] for box in boxes)
            y1 = min(box[1] for box in boxes)
            x2 = max(box[2] for box in boxes)
            y2 = max(box[3] for box in boxes)
            parts.append((layer, f"({number(x1)}, {number(y1)}) to ({number(x2)}, {number(y2)})"))
        extents = {extent for _, extent in parts}
        if len(extents) == 1:
            names = [layer for layer, _ in parts]
            listed = ", ".join(names[:-1]) + " and " + names[-1] if len(names) > 1 else names[0]
            lines.append(f"The abstract obstructs {listed} from {extents.pop()} um, and no other layer.")
        else:
            lines.append("The abstract obstructs these layers, and no other: "
                         + ", ".join(f"{layer} from {extent} um" for layer, extent in parts) + ".")
    else:
        lines.append("The abstract has no obstructions.")

    text = []
    for line in lines:
        wrap = line and not line.startswith((".. ", " ")) and line[0] not in "^"
        text.append(textwrap.fill(line, 88, break_on_hyphens=False) if wrap else line)
    with open(out_path, "w") as output:
        output.write("\n".join(text).rstrip("\n") + "\n")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="LEF abstract of the block")
    parser.add_argument("--out", required=True, help="reStructuredText file for the integration notes")
    arguments = parser.parse_args()

    try:
        macro = parse(arguments.lef)
        pins = signal_pins(macro)
        rows = write(macro, pins, arguments.lef, arguments.out)
    except (OSError, LefError) as error:
        print(f"pin_table: FAIL, {arguments.lef}: {error}")
        return 1
    counts = ", ".join(f"{edge} {sum(1 for pin in pins if pin['edge'] == edge)}"
                       for edge in EDGES if any(pin["edge"] == edge for pin in pins))
    print(f"pin_table: {len(pins)} signal pins in {len(rows)} rows ({counts}), written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
