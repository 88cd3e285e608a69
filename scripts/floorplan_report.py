"""Floorplan and scan facts of the placed block, as JSON for check_floorplan.py (run in openroad -python)."""

import argparse
import json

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
    }
    with open(args.out, "w") as file:
        json.dump(report, file, indent=1)


main()
