#!/usr/bin/env python3
"""Holds the placed block and the flow settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
DIE = (2131.68, 1530.90)
BAND_RATIO = 0.9
CHANNEL = 150.0
EAST_GAP_MIN = 200.0
CHAINS = 16
CHAIN_LENGTH_MAX = 500
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
ROWS = {"north": ["h0", "h1"], "middle": ["l0", "l1", "w"], "south": ["p0", "p1"]}
ORIENTATIONS = {"h0": "R0", "h1": "R0", "l0": "MX", "l1": "MX", "w": "R0", "p0": "MX", "p1": "MX"}
SIDES = {"west": ("clk", "rst_n", "pix_"), "east": ("lvl_", "det_"), "south": ("bist_", "scan_", "test_mode")}
EDGE = 1.0
CAPTURE_DISTANCE = 40.0
READ_WIDTHS = {"h0": 64, "h1": 64, "l0": 32, "l1": 32, "w": 64, "p0": 64, "p1": 64}

checks = []
failures = []


def check(condition, message):
    checks.append(message)
    if not condition:
        print("FAIL  " + message)
        failures.append(message)


def settings(path):
    found = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def worst(entries):
    return ", ".join(f"{name} {distance:.1f} um" for distance, name in sorted(entries, reverse=True)[:5])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="JSON from floorplan_report.py")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()
    with open(args.report) as file:
        report = json.load(file)
    config = settings(args.config)

    # Flow settings
    check(float(config.get("CORE_UTILIZATION", 0)) == UTILIZATION, f"CORE_UTILIZATION is {UTILIZATION:g}")
    check(float(config.get("CORE_ASPECT_RATIO", 0)) == ASPECT, f"CORE_ASPECT_RATIO is {ASPECT:g}")
    check(config.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS and config.get("MAX_ROUTING_LAYER") == "Metal5",
          "signal routing layers within Metal1 to Metal5")
    check(config.get("GRID_TOP_LAYER") == "TopMetal1", "grid tops out on TopMetal1")
    check(int(config.get("SCAN_CHAINS", 0)) == CHAINS and int(config.get("SCAN_CHAIN_MAX_LENGTH", 0)) <= CHAIN_LENGTH_MAX,
          f"{CHAINS} scan chains of at most {CHAIN_LENGTH_MAX}")

    # Starting utilization and outline
    start = report["start"]
    utilization = 100.0 * (start["cell_area"] + start["macro_area"]) / start["core_area"]
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"starting utilization {utilization:.1f}% within {UTILIZATION_TOLERANCE:g} of {UTILIZATION:g}%")
    core = report["core"]
    die = report["die"]
    for name, box in (("core", core), ("die", die)):
        aspect = (box[2] - box[0]) / (box[3] - box[1])
        check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, f"{name} aspect {aspect:.3f} within 1% of {ASPECT:g}")
    check(abs(die[2] - die[0] - DIE[0]) <= 0.01 and abs(die[3] - die[1] - DIE[1]) <= 0.01,
          f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, the outline fixed at RTL freeze")

    # Macros: names, orientations, legality
    macros = {}
    for macro in report["macros"]:
        match = re.fullmatch(r"u_mem_(\w+)\.u_sram", macro["name"])
        if match:
            macros[match.group(1)] = macro
    named = sorted(macros) == sorted(ORIENTATIONS) and len(report["macros"]) == len(ORIENTATIONS)
    check(named, "seven macros h0 h1 l0 l1 w p0 p1")
    if not named:
        return
    for key, macro in macros.items():
        box = macro["box"]
        check(macro["orient"] == ORIENTATIONS[key], f"{macro['name']} is {ORIENTATIONS[key]} (pins toward its logic)")
        check(macro["status"] in ("FIRM", "LOCKED"), f"{macro['name']} is fixed")
        check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
              f"{macro['name']} inside the core")
        for other_key, other in macros.items():
            if other_key > key:
                check(not overlaps(box, other["box"]), f"{macro['name']} clear of {other['name']}")

    # Macro rows, order and bands
    for row, keys in ROWS.items():
        boxes = [macros[key]["box"] for key in keys]
        check(len({round(box[1], 2) for box in boxes}) == 1, f"{row} row aligned")
        check(all(a[2] <= b[0] for a, b in zip(boxes, boxes[1:])), f"{row} row in order {' '.join(keys)} west to east")
    box = {key: macro["box"] for key, macro in macros.items()}
    check(abs(box["h1"][3] - core[3]) <= EDGE and abs(box["h1"][2] - core[2]) <= EDGE, "north row at the north-east core corner")
    check(abs(box["p1"][1] - core[1]) <= EDGE and abs(box["p1"][2] - core[2]) <= EDGE, "south row at the south-east core corner")
    check(abs(box["l0"][0] - core[0]) <= EDGE, "middle row starts at the west core edge")
    channel = box["w"][0] - box["l1"][2]
    check(abs(channel - CHANNEL) <= 0.1 * CHANNEL, f"channel between L1 and W {channel:.1f} um, about {CHANNEL:g}")
    east_gap = core[2] - box["w"][2]
    check(east_gap >= EAST_GAP_MIN, f"east gap {east_gap:.1f} um, at least {EAST_GAP_MIN:g}")
    north_band = box["h0"][1] - box["l0"][3]
    south_band = box["l0"][1] - box["p0"][3]
    check(abs(south_band / north_band - BAND_RATIO) <= 0.1, f"band heights {south_band:.0f} to {north_band:.0f} um, about {BAND_RATIO:g} to 1")

    # Keep-outs: no row within a macro's keep-out, a blockage in every gap of a macro row
    keepout = float(config.get("MACRO_KEEPOUT", 0))
    check(keepout > 0, f"macro keep-out of {keepout:g} um set")
    for macro in macros.values():
        halo = [macro["box"][0] - keepout + 0.01, macro["box"][1] - keepout + 0.01,
                macro["box"][2] + keepout - 0.01, macro["box"][3] + keepout - 0.01]
        check(not any(overlaps(halo, row) for row in report["rows"]), f"no row within the keep-out of {macro['name']}")
    for row, keys in ROWS.items():
        for west, east in zip(keys, keys[1:]):
            gap = [box[west][2], box[west][1], box[east][0], box[west][3]]
            covered = [blockage for blockage in report["blockages"]
                       if blockage["box"][0] <= gap[0] and blockage["box"][2] >= gap[2]
                       and blockage["box"][1] <= gap[1] and blockage["box"][3] >= gap[3]]
            narrow = gap[2] - gap[0] < 2 * keepout
            check(covered and (not narrow or any(not blockage["soft"] for blockage in covered)),
                  f"gap {west}-{east} ({gap[2] - gap[0]:.0f} um) has a {'hard ' if narrow else ''}blockage")

    # SRAM capture registers and their clock gates
    # Distances are taken again from the pin positions in the report, from each register's D pin to the
    # read-data pin that its net comes from, and from the gate's center to the nearest read-data pin.
    captures = report.get("captures", {})
    for key in sorted(READ_WIDTHS):
        wrapper = f"u_mem_{key}"
        capture = captures.get(wrapper)
        if capture is None:
            check(False, f"{wrapper} capture registers in the report")
            continue
        read_pins = capture["read_pins"]
        registers = capture["registers"]
        loose = [register["name"] for register in registers if register["pin"] not in read_pins]
        check(not loose, f"{wrapper} capture registers all fed by {capture['macro']}"
              + (f", not {len(loose)}: {', '.join(loose[:5])}" if loose else ""))
        bits = {register["pin"] for register in registers if register["pin"] in read_pins}
        check(len(bits) >= READ_WIDTHS[key],
              f"{wrapper} captures {len(bits)} of {READ_WIDTHS[key]} read-data bits in {len(registers)} registers")
        distances = [(manhattan(register["d_pin"], read_pins[register["pin"]]), register["name"])
                     for register in registers if register["pin"] in read_pins]
        far = [entry for entry in distances if entry[0] > CAPTURE_DISTANCE]
        farthest = max(distances)[0] if distances else float("nan")
        check(distances and not far,
              f"{wrapper} capture registers within {CAPTURE_DISTANCE:g} um of their read-data pins, farthest "
              f"{farthest:.1f} um" + (f", {len(far)} beyond: {worst(far)}" if far else ""))
        gate = capture["gate"]
        if gate is None:
            check(False, f"{wrapper} capture clock gate in the report")
            continue
        distance = min(manhattan(gate["center"], point) for point in read_pins.values())
        check(distance <= CAPTURE_DISTANCE,
              f"{gate['name']} {distance:.1f} um from the nearest read-data pin, at most {CAPTURE_DISTANCE:g}")

    # Pins: side by interface, and within their band
    for pin in report["pins"]:
        side = [edge for edge, prefixes in SIDES.items() if pin["name"].startswith(prefixes)]
        check(side == [pin["side"]], f"{pin['name']} on the {side[0] if side else 'unknown'} edge")
        check(set(pin["layers"]) <= set(SIGNAL_LAYERS), f"{pin['name']} on Metal1 to Metal5")
        middle = (pin["box"][1] + pin["box"][3]) / 2
        if pin["name"].startswith(("pix_", "lvl_")):
            check(middle > box["l0"][3], f"{pin['name']} beside the north band")
        if pin["name"].startswith("det_"):
            check(box["p1"][3] < middle < box["l0"][1], f"{pin['name']} beside the south band")
        if pin["side"] == "south":
            check(pin["box"][2] < box["p0"][0], f"{pin['name']} west of the south row")
    check(set(report["supply_layers"]) <= set(SUPPLY_LAYERS), f"grid on {', '.join(report['supply_layers'])}, no TopMetal2")

    # Scan
    plain = {name: count for name, count in report["masters"].items() if re.match(r"sg13g2_(df|dl[hl])", name)}
    scan = sum(count for name, count in report["masters"].items() if name.startswith("sg13g2_sdf"))
    check(not plain and scan > 0, f"{scan} scan flip-flops and no other registers {plain or ''}")
    chains = report["chains"]
    check(len(chains) == CHAINS, f"{len(chains)} scan chains")
    stitched = [flop for chain in chains for flop in chain["flops"]]
    check(len(stitched) == scan and len(set(stitched)) == scan, f"{len(stitched)} flip-flops on the chains, each once")
    for chain in chains:
        check(0 < len(chain["flops"]) <= CHAIN_LENGTH_MAX and chain["scan_out"] is not None,
              f"chain {chain['scan_in']} to {chain['scan_out']}: {len(chain['flops'])} flip-flops")


main()
print(f"{len(checks)} checks, {len(failures)} failed" if failures else f"{len(checks)} checks: floorplan and scan targets met")
sys.exit(1 if failures else 0)
