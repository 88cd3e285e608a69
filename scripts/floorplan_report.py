"""Floorplan and scan facts of the placed block, as JSON for check_floorplan.py (run in openroad -python)."""

import argparse
import json
import re

import odb


def open_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def box(shape, dbu):
    return [shape.xMin() / dbu, shape.yMin() / dbu, shape.xMax() / dbu, shape.yMax() / dbu]


def area(block):
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += size
        else:
            cells += size
    core = block.getCoreArea()
    return {"cell_area": cells, "macro_area": macros, "core_area": core.dx() * core.dy() / dbu / dbu}


def pin_side(bterm, die):
    shape = bterm.getBBox()
    sides = {"west": shape.xMin() <= die.xMin(), "east": shape.xMax() >= die.xMax(),
             "south": shape.yMin() <= die.yMin(), "north": shape.yMax() >= die.yMax()}
    touching = [side for side, touches in sides.items() if touches]
    return touching[0] if len(touching) == 1 else "none"


def shift_loads(net):
    """Scan flip-flops and scan_out ports that a net reaches through buffers."""
    flops = []
    ports = [port.getName() for port in net.getBTerms() if port.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.getMTerm().getName() == "SCD":
            flops.append(iterm.getInst())
        elif iterm.isInputSignal() and (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")):
            output = iterm.getInst().findITerm("X").getNet()
            if output is not None:
                more_flops, more_ports = shift_loads(output)
                flops += more_flops
                ports += more_ports
    return flops, ports


def scan_chains(block):
    """Follows each chain from scan_in[N] through SCD and Q to a scan_out port."""
    chains = []
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in"):
            continue
        net = bterm.getNet()
        flops = []
        end = None
        while net is not None:
            nexts, outputs = shift_loads(net)
            if outputs:
                end = outputs[0]
            if len(nexts) != 1 or nexts[0].getName() in flops:
                break
            flops.append(nexts[0].getName())
            net = nexts[0].findITerm("Q").getNet()
        chains.append({"scan_in": bterm.getName(), "scan_out": end, "flops": flops})
    return chains


def pin_point(iterm, dbu):
    found, x, y = iterm.getAvgXY()
    if not found:
        raise SystemExit(f"no shape for pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    return [x / dbu, y / dbu]


def manhattan(a, b):
    return round(abs(a[0] - b[0]) + abs(a[1] - b[1]), 3)


def read_data_source(iterm):
    """Macro pin behind a capture register's D pin, through repair buffers, and the buffer count."""
    net = iterm.getNet()
    buffers = 0
    while net is not None and buffers < 100:
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None, buffers
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            return drivers[0], buffers
        if not re.match(r"sg13g2_(buf|dlygate)", master):
            return None, buffers
        buffers += 1
        net = inst.findITerm("A").getNet()
    return None, buffers


def captures(block):
    """Read-data capture registers and the capture clock gate of every SRAM wrapper."""
    dbu = block.getDbUnitsPerMicron()
    report = {}
    for macro in block.getInsts():
        match = re.fullmatch(r"(u_mem_\w+)\.u_sram", macro.getName())
        if not match or not macro.getMaster().isBlock():
            continue
        wrapper = match.group(1)
        read_pins = {iterm.getMTerm().getName(): pin_point(iterm, dbu) for iterm in macro.getITerms()
                     if iterm.getMTerm().getName().startswith("A_DOUT[")}
        registers = []
        for inst in block.getInsts():
            if not re.match(re.escape(wrapper) + r"\.read_data\\?\[", inst.getName()):
                continue
            d_pin = inst.findITerm("D")
            source, buffers = read_data_source(d_pin)
            own = source is not None and source.getInst().getName() == macro.getName()
            pin = source.getMTerm().getName() if own else None
            point = pin_point(d_pin, dbu)
            registers.append({"name": inst.getName(), "pin": pin, "buffers": buffers, "d_pin": point,
                              "distance": manhattan(point, read_pins[pin]) if pin in read_pins else None})
        gate = block.findInst(f"{wrapper}.u_capture_gate.u_cell")
        gate_report = None
        if gate is not None:
            box = gate.getBBox()
            center = [(box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu]
            nearest = min(read_pins, key=lambda name: manhattan(center, read_pins[name]))
            gate_report = {"name": gate.getName(), "center": center, "pin": nearest,
                           "distance": manhattan(center, read_pins[nearest])}
        report[wrapper] = {"macro": macro.getName(), "read_pins": read_pins, "registers": registers,
                           "gate": gate_report}
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="database at the start of placement")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = open_block(args.start)
    block = open_block(args.placed)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    masters = {}
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        masters[name] = masters.get(name, 0) + 1

    supply_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    supply_layers.add(wire.getTechLayer().getName())

    report = {
        "start": area(start),
        "die": box(die, dbu),
        "core": box(block.getCoreArea(), dbu),
        "macros": [{"name": inst.getName(), "master": inst.getMaster().getName(), "orient": inst.getOrient(),
                    "status": inst.getPlacementStatus(), "box": box(inst.getBBox(), dbu)}
                   for inst in block.getInsts() if inst.getMaster().isBlock()],
        "rows": [box(row.getBBox(), dbu) for row in block.getRows()],
        "blockages": [{"box": box(blockage.getBBox(), dbu), "soft": blockage.isSoft()}
                      for blockage in block.getBlockages()],
        "pins": [{"name": bterm.getName(), "side": pin_side(bterm, die),
                  "layers": sorted({shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()}),
                  "box": box(bterm.getBBox(), dbu)}
                 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")],
        "supply_layers": sorted(supply_layers),
        "masters": masters,
        "chains": scan_chains(block),
        "captures": captures(block),
    }
    with open(args.out, "w") as file:
        json.dump(report, file, indent=1)


main()
