#!/usr/bin/env python3
"""Reads every hand-off view back with the tool that a chip team would use, and fails on any fault."""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as kdb

DIE = (2131.68, 1530.90)
SIDES = {"west": ("clk", "rst_n", "pix_"), "east": ("lvl_", "det_"), "south": ("bist_", "scan_", "test_mode")}
PIN_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2", "north": "Metal2"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ("TopMetal2", "TopVia2")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
CLOCKS = ("clk",)
MODES = ("func", "shift")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
STEPS = ("layout", "chip", "logic", "model", "block", "gds")
ARC_KINDS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min")
# The chip's TopMetal2 straps, at the pitch that the IR-drop analysis assumes
FEED_PITCH = 150.0
# Largest difference between a Liberty arc and the block's own figure without derates
ARC_TOLERANCE = 5e-12
EDGE = 0.001
TOOL_TIMEOUT = 3600

# Tool messages that are expected, with the reason
EXPECTED = [
    (re.compile(r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell"), "the chip trial loads no Liberty"),
]
TROUBLE = re.compile(r"warning|error|exception|not found|unknown|unresolved|cannot|can't", re.IGNORECASE)


class Check:
    def __init__(self):
        self.faults = []
        self.sessions = []
        self.sections = collections.OrderedDict()

    def fail(self, message):
        self.faults.append(message)

    def note(self, section, line):
        self.sections.setdefault(section, []).append(line)


def run_session(tool, script, step, name, threads, work, environment):
    facts = os.path.join(work, name + ".facts")
    log = os.path.join(work, name + ".log")
    if os.path.exists(facts):
        os.remove(facts)
    env = dict(os.environ, VIEWS_CHECK_STEP=step, VIEWS_CHECK_FACTS=facts, **environment)
    if tool == "openroad":
        command = ["openroad", "-no_init", "-exit", "-threads", str(threads), script]
    else:
        command = ["sta", "-no_splash", "-no_init", "-exit", "-threads", str(threads), script]
    start = time.time()
    try:
        with open(log, "w") as output:
            code = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT, env=env, timeout=TOOL_TIMEOUT)
    except subprocess.TimeoutExpired:
        code = "time-out"
    with open(log, errors="replace") as stream:
        text = stream.read()
    lines = []
    if os.path.exists(facts):
        with open(facts) as stream:
            lines = [line.split() for line in stream if line.strip()]
    return {"name": name, "tool": tool, "code": code, "log": log, "text": text, "facts": lines,
            "seconds": time.time() - start, "done": f"views_check: {step} done" in text}


def judge_session(check, session):
    if session["code"] != 0 or not session["done"]:
        tail = " | ".join(session["text"].strip().splitlines()[-3:])
        check.fail(f"{session['name']}: {session['tool']} stopped (exit {session['code']}): {tail}")
    for line in session["text"].splitlines():
        if line.startswith("views_check:") or not TROUBLE.search(line):
            continue
        if not any(pattern.search(line) for pattern, _ in EXPECTED):
            check.fail(f"{session['name']}: {line.strip()}")


def facts_of(session, kind):
    return [line[1:] for line in session["facts"] if line[0] == kind]


def box_of(values):
    return tuple(float(value) for value in values)


def netlist_ports(path):
    """Port declarations of the netlist's module, as (direction, range, name)."""
    ports = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif ports and re.match(r"\s*wire\b| \w+ (\\\S+ |\w+) ?\(", line):
                break
    return ports


def port_bits(ports):
    bits = {}
    for direction, width, name in ports:
        if width:
            high, low = (int(value) for value in width[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
        else:
            bits[name] = direction
    return bits


def netlist_cells(path):
    """Instances of the netlist by cell, from its instance statements."""
    cells = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r" (\w+) (\\\S+ |\w+) ?\(", line)
            if match:
                cells[match.group(1)] += 1
    return cells


def write_wrapper(path, design, ports):
    names = [name for _, _, name in ports]
    with open(path, "w") as wrapper:
        wrapper.write(f"module views_wrapper ({', '.join(names)});\n")
        for direction, width, name in ports:
            wrapper.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        wrapper.write(f"  {design} u_block ({connections});\nendmodule\n")


def read_layer_names(path):
    """Layer names by GDS layer and datatype, from the kit's KLayout layer properties."""
    names = {}
    with open(path) as stream:
        text = stream.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*(\S+?)\s*</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
    return names


def check_layout(check, session, ports):
    master = facts_of(session, "master")
    die = facts_of(session, "die")
    if len(master) != 1 or len(die) != 1:
        check.fail("LEF: no macro or no DEF die read")
        return
    kind, width, height = master[0][0], float(master[0][1]), float(master[0][2])
    if kind != "BLOCK":
        check.fail(f"LEF: class {kind}, expected BLOCK")
    x0, y0, x1, y1 = box_of(die[0])
    if abs(width - DIE[0]) > EDGE or abs(height - DIE[1]) > EDGE:
        check.fail(f"LEF: size {width} x {height} um, the outline is {DIE[0]} x {DIE[1]} um")
    if abs(x1 - x0 - width) > EDGE or abs(y1 - y0 - height) > EDGE:
        check.fail(f"LEF: size {width} x {height} um, the DEF's die {x1 - x0:.3f} x {y1 - y0:.3f} um")

    # Pins against the DEF and the netlist
    shapes = {"pin": collections.defaultdict(list), "def_pin": collections.defaultdict(list)}
    kinds = {"pin": {}, "def_pin": {}}
    for source in shapes:
        for name, direction, use, layer, *box in facts_of(session, source):
            shapes[source][name].append((layer, box_of(box)))
            kinds[source][name] = (direction.lower(), use)
    pins, def_pins = shapes["pin"], shapes["def_pin"]
    signals = {name for name, (_, use) in kinds["pin"].items() if use not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - signals):
        check.fail(f"LEF: netlist port {name} has no pin")
    for name in sorted(signals - set(ports)):
        check.fail(f"LEF: pin {name} is no port of the netlist")
    for name in sorted(set(def_pins) ^ set(pins)):
        check.fail(f"LEF: pin {name} is in {'the LEF' if name in pins else 'the DEF'} only")

    sides = collections.Counter()
    for name in sorted(signals & set(ports)):
        direction, use = kinds["pin"][name]
        if direction != ports[name] or kinds["def_pin"].get(name, kinds["pin"][name])[0] != direction:
            check.fail(f"LEF: pin {name} is {direction}, the netlist port {ports[name]},"
                       f" the DEF pin {kinds['def_pin'].get(name, ('none',))[0]}")
        expected_use = "CLOCK" if name in CLOCKS else "SIGNAL"
        if use != expected_use:
            check.fail(f"LEF: pin {name} is USE {use}, expected {expected_use}")
        if sorted(pins[name]) != sorted(def_pins.get(name, [])):
            check.fail(f"LEF: pin {name} shapes {pins[name]} differ from the DEF's {def_pins.get(name)}")
        side = [edge for edge, prefixes in SIDES.items() if name.startswith(prefixes)]
        if len(side) != 1:
            check.fail(f"LEF: pin {name} has no side in the specification")
            continue
        side = side[0]
        sides[side] += 1
        for layer, (x0, y0, x1, y1) in pins[name]:
            if layer != PIN_LAYERS[side]:
                check.fail(f"LEF: pin {name} on {layer}, expected {PIN_LAYERS[side]} on the {side} edge")
            edges = {"west": abs(x0), "east": abs(x1 - width), "south": abs(y0), "north": abs(y1 - height)}
            if edges[side] > EDGE:
                check.fail(f"LEF: pin {name} at {x0} {y0} {x1} {y1} is not on the {side} edge")
            if x0 < -EDGE or y0 < -EDGE or x1 > width + EDGE or y1 > height + EDGE:
                check.fail(f"LEF: pin {name} reaches outside the outline")
    check.note("lef", f"{len(signals)} signal pins: "
               + ", ".join(f"{count} {side} on {PIN_LAYERS[side]}" for side, count in sorted(sides.items())))

    # Supply pins, the same straps as the DEF's
    straps = collections.defaultdict(list)
    for net, layer, *box in facts_of(session, "def_strap"):
        if layer == SUPPLY_LAYER:
            straps[net].append((layer, box_of(box)))
    for net, use in SUPPLIES.items():
        if net not in pins:
            check.fail(f"LEF: no supply pin {net}")
            continue
        if kinds["pin"][net][1] != use:
            check.fail(f"LEF: pin {net} is USE {kinds['pin'][net][1]}, expected {use}")
        layers = sorted({layer for layer, _ in pins[net]})
        if layers != [SUPPLY_LAYER]:
            check.fail(f"LEF: pin {net} on {' '.join(layers)}, expected {SUPPLY_LAYER} alone")
        if not straps[net] or sorted(pins[net]) != sorted(straps[net]):
            check.fail(f"LEF: pin {net} has {len(pins[net])} shapes, the DEF {len(straps[net])} {SUPPLY_LAYER} straps")
        check.note("lef", f"{net}: {len(pins[net])} {SUPPLY_LAYER} straps as pin shapes")
    for name in sorted(set(pins) - signals - set(SUPPLIES)):
        check.fail(f"LEF: unexpected supply pin {name}")

    # Obstructions
    covered = set()
    layers = {layer for shapes_of_pin in pins.values() for layer, _ in shapes_of_pin}
    for layer, *box in facts_of(session, "obstruction"):
        x0, y0, x1, y1 = box_of(box)
        layers.add(layer)
        if x0 <= EDGE and y0 <= EDGE and x1 >= width - EDGE and y1 >= height - EDGE:
            covered.add(layer)
    for layer in SIGNAL_LAYERS:
        if layer not in covered:
            check.fail(f"LEF: no obstruction over the whole outline on {layer}")
    for layer in sorted(layers - set(SIGNAL_LAYERS) - {SUPPLY_LAYER}):
        check.fail(f"LEF: shapes on {layer}, which belongs to the chip")
    check.note("lef", "obstructions over the whole outline on " + ", ".join(sorted(covered)))


def check_supply_feed(check, session):
    fed = collections.defaultdict(lambda: [0, 0, 0])
    for net, layer, x0, y0, x1, y1, count in facts_of(session, "strap"):
        fed[net][0] += 1
        fed[net][1] += int(count) > 0
        fed[net][2] += int(count)
        if int(count) == 0:
            check.fail(f"chip trial: {net} strap at x {x0} to {x1} um on {layer} gets no via from TopMetal2")
    for net in SUPPLIES:
        straps, reached, vias = fed[net]
        if not straps:
            check.fail(f"chip trial: no {net} strap on the block")
        check.note("feed", f"{net}: {reached} of {straps} straps joined by {vias} vias from TopMetal2 straps"
                   f" at a {FEED_PITCH:g} um pitch")


def check_netlists(check, views, design, sessions, physical_only):
    physical = netlist_cells(os.path.join(views, f"{design}_physical.v"))
    logic = netlist_cells(os.path.join(views, f"{design}.v"))
    if not physical or not logic:
        check.fail("netlists: no instance statements found")
    for session in sessions.values():
        if session["name"].startswith(("block_", "logic")):
            linked = collections.Counter({name: int(count) for name, count in facts_of(session, "instances")})
            expected = logic if session["name"] == "logic" else physical
            if linked != expected:
                check.fail(f"{session['name']}: OpenSTA linked {sum(linked.values())} instances,"
                           f" the netlist has {sum(expected.values())}")
    if physical_only is not None:
        expected = collections.Counter({name: count for name, count in physical.items() if name not in physical_only})
        if logic != expected:
            names = sorted(set(logic) ^ set(expected) | {name for name in logic if logic[name] != expected[name]})
            check.fail(f"{design}.v: cells differ from the physical netlist less its physical-only cells: {names[:5]}")
        left_out = {name: count for name, count in physical.items() if name in physical_only}
        check.note("netlist", f"{design}.v: {sum(logic.values())} instances, leaving out "
                   + ", ".join(f"{count} {name}" for name, count in sorted(left_out.items())))
    check.note("netlist", f"{design}_physical.v: {sum(physical.values())} instances of {len(physical)} cells")
    return physical


def read_figures(session, tag):
    return {(line[1], line[2]): line[3] for line in facts_of(session, "figure") if line[0] == tag}


def value_text(value):
    return value if value in ("none", "exception") else f"{float(value) * 1e9:.4f}"


def arc_report(check, corner, model, nominal, ocv, path):
    """Liberty arcs against the block's own figures, as a table; returns the summary lines."""
    rows = []
    largest = collections.defaultdict(float)
    spread = collections.defaultdict(list)
    for port, kind in sorted(set(nominal) | set(model)):
        block_value = nominal.get((port, kind), "none")
        model_value = model.get((port, kind), "none")
        if "exception" in (block_value, model_value):
            rows.append(f"{port:18} {kind:21} {value_text(model_value):>9} {value_text(block_value):>9}")
            if block_value != model_value:
                check.fail(f"Liberty {corner}: {port} {kind} is {value_text(model_value)} in the model,"
                           f" {value_text(block_value)} in the block")
            continue
        if (block_value == "none") != (model_value == "none"):
            check.fail(f"Liberty {corner}: {port} {kind} is {value_text(model_value)} in the model,"
                       f" {value_text(block_value)} in the block")
            continue
        if block_value == "none":
            continue
        ocv_value = ocv[(port, kind)]
        difference = float(model_value) - float(block_value)
        with_ocv = float(model_value) - float(ocv_value)
        rows.append(f"{port:18} {kind:21} {value_text(model_value):>9} {value_text(block_value):>9}"
                    f" {difference * 1e12:9.1f} {value_text(ocv_value):>9} {with_ocv * 1e12:9.1f}")
        largest[kind] = max(largest[kind], abs(difference))
        spread[kind].append(with_ocv)
        if abs(difference) > ARC_TOLERANCE:
            check.fail(f"Liberty {corner}: {port} {kind} {value_text(model_value)} ns in the model,"
                       f" {value_text(block_value)} ns in the block without derates")
    with open(path, "w") as report:
        report.write(f"Liberty arcs of the {corner} view against the block at the {corner} corner\n\n"
                     "Setup and hold are the requirement at the clock pin and clock_to_output the time from the\n"
                     "clock pin, in ns, with the differences (model less block) in ps. The block is timed on the\n"
                     "physical netlist and its SPEF with hog_func.sdc, without the board's driving cell as the model\n"
                     "was written, once without derates (nominal) and once with the SDC's derates (ocv). Ports\n"
                     "with no arc in either (case analysis, tied outputs) are left out.\n\n")
        report.write(f"{'port':18} {'arc':21} {'model':>9} {'nominal':>9} {'diff':>9} {'ocv':>9} {'diff':>9}\n")
        report.write("\n".join(rows) + "\n")
    summary = []
    for kind in ARC_KINDS:
        if spread[kind]:
            summary.append(f"{corner:5} {kind:20} {len(spread[kind]):4} arcs, without derates within"
                           f" {largest[kind] * 1e12:4.1f} ps, with the SDC's derates {min(spread[kind]) * 1e12:7.1f}"
                           f" to {max(spread[kind]) * 1e12:7.1f} ps")
        else:
            check.fail(f"Liberty {corner}: no {kind} arc compared")
    return summary


def check_liberty_text(check, path, corner, design, kit_liberty):
    name = os.path.basename(path)
    with open(path) as stream:
        text = stream.read()
    if not re.match(rf"library \({design}_{corner}\)", text):
        check.fail(f"{name}: library is not named {design}_{corner}")
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"^\s*[A-Za-z_]\w*\s*:\s*[^{};]+$", line):
            check.fail(f"{name} line {number}: attribute without a semicolon: {line.strip()}")
    for net in SUPPLIES:
        if not re.search(rf"pg_pin\({net}\)", text):
            check.fail(f"{name}: no pg_pin {net}")
    with open(kit_liberty) as stream:
        kit = re.search(r"nom_voltage\s*:\s*([0-9.]+)", stream.read())
    own = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    if not kit or not own or abs(float(kit.group(1)) - float(own.group(1))) > 1e-6:
        check.fail(f"{name}: nom_voltage {own and own.group(1)}, the kit's {corner} corner {kit and kit.group(1)}")
    if "max_clock_tree_path" not in text:
        check.fail(f"{name}: no clock tree path on the clock pin")


def check_gds(check, path, design, masters, blocks, layers_file):
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        check.fail(f"GDS: top cells {tops}, expected {design} alone")
        return
    top = layout.top_cell()
    allow_empty = os.environ.get("GDS_ALLOW_EMPTY", "")
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            check.fail(f"GDS: cell {cell.name} is referenced but not defined")
        elif cell.is_empty() and not (allow_empty and re.match(allow_empty, cell.name)):
            check.fail(f"GDS: cell {cell.name} is empty")

    # References against the physical netlist
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()
    vias = {name: count for name, count in placed.items() if name.startswith("VIA_")}
    for master, count in sorted(masters.items()):
        if placed[master] != count:
            check.fail(f"GDS: {master} placed {placed[master]} times, {count} in the physical netlist")
    for name in sorted(set(placed) - set(masters) - set(vias)):
        check.fail(f"GDS: {name} placed {placed[name]} times, not in the physical netlist")

    # Outline
    box = top.dbbox()
    if box.left < -EDGE or box.bottom < -EDGE or box.right > DIE[0] + EDGE or box.top > DIE[1] + EDGE:
        check.fail(f"GDS: the top cell reaches outside the {DIE[0]} x {DIE[1]} um outline")

    # Layers
    names = read_layer_names(layers_file)
    chip_layers = {layer for (layer, _), name in names.items() if name.split(".")[0] in CHIP_LAYERS}
    if not chip_layers:
        check.fail(f"GDS: {layers_file} names no {' or '.join(CHIP_LAYERS)} layer")
    used = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        cells = [cell.name for cell in layout.each_cell() if not cell.shapes(index).is_empty()]
        if not cells:
            continue
        label = names.get((info.layer, info.datatype), "unnamed")
        used.append(f"{info.layer}/{info.datatype} {label}")
        if info.layer in chip_layers:
            check.fail(f"GDS: {len(cells)} cells have shapes on {info.layer}/{info.datatype} ({label}),"
                       f" which belongs to the chip, for example {cells[0]}")

    macros = ", ".join(f"{placed[name]} {name}" for name in sorted(blocks) if placed[name])
    check.note("gds", f"top cell {design}, bounding box {box.left:.3f} {box.bottom:.3f}"
               f" {box.right:.3f} {box.top:.3f} um")
    check.note("gds", f"{sum(placed.values()) - sum(vias.values())} placements of {len(placed) - len(vias)} cells"
               f" and {sum(vias.values())} vias in the top cell, {layout.cells()} cells in the library")
    check.note("gds", f"macros: {macros or 'none'}")
    check.note("gds", "layers with shapes: " + ", ".join(sorted(used, key=lambda text: [int(number) for number in
                                                                                          text.split()[0].split("/")])))


def write_report(check, path, views, design, steps, modes, seconds):
    lines = [f"Views check of {design} in {views}", "",
             "Each view is read by the tool that a chip team would use:", "",
             f"  {design}.lef and the DEF it abstracts          OpenROAD (layout), and in a trial chip (chip)",
             f"  {design}_physical.v, SPEF, SDC of each mode    OpenSTA, against the kit's and SRAM Liberty (block)",
             f"  {design}.v                                    OpenSTA, against the kit's and SRAM Liberty (logic)",
             f"  {design}_CORNER.lib                           OpenSTA, in a wrapper with hog_func.sdc (model)",
             f"  {design}.gds                                  KLayout (gds)", "",
             "hog_board.sdc is read through both mode files.", ""]
    left_out = [step for step in STEPS if step not in steps] + [f"{mode} mode" for mode in MODES if mode not in modes]
    if left_out:
        lines += [f"Left out on request: {', '.join(left_out)}", ""]
    lines += ["Sessions:"] + [f"  {line}" for line in check.sessions] + [""]
    titles = {"lef": "Abstract", "feed": "Supply feed from TopMetal2", "netlist": "Netlists", "spef": "Parasitics",
              "timing": "Timing as each mode's SDC sets it",
              "arcs": f"Liberty arcs against the block (views_arcs_CORNER.rpt; at most {ARC_TOLERANCE * 1e12:g} ps"
                      " without derates)", "gds": "Layout"}
    for key, title in titles.items():
        if key in check.sections:
            lines += [title] + [f"  {line}" for line in check.sections[key]] + [""]
    lines += ["Not checked here: DRC, LVS and antennas of the GDS, simulation of either netlist, and the DEF beyond",
              "its pins and supply straps, since it is not handed off. Timing figures are reported, not judged.", ""]
    if check.faults:
        lines += [f"{len(check.faults)} faults:"] + [f"  {fault}" for fault in check.faults] + [""]
    lines.append(f"views_check: {verdict(check, steps, modes)} in {seconds:.0f} s")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def verdict(check, steps, modes):
    if check.faults:
        return "FAIL"
    return "PASS" if set(steps) == set(STEPS) and set(modes) == set(MODES) else "PARTIAL"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the GDS was streamed from")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEF files")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"),
                        help="a corner and its Liberty files, kit first; once for each corner")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--steps", nargs="+", choices=STEPS, default=list(STEPS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    args = parser.parse_args()

    start = time.time()
    check = Check()
    design = args.design
    views = os.path.abspath(args.views)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    corners = collections.OrderedDict((entry[0], entry[1:]) for entry in args.liberty)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_check.tcl")

    # Files
    names = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}_physical.v", "hog_board.sdc"]
    names += [f"{design}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    names += [f"hog_{mode}.sdc" for mode in MODES]
    for name in names:
        path = os.path.join(views, name)
        if not os.path.isfile(path) or not os.path.getsize(path):
            check.fail(f"{name} is missing or empty in {views}")
    for path in [args.def_file, args.layers] + args.lef + [path for files in corners.values() for path in files]:
        if not os.path.isfile(path):
            check.fail(f"{path} is missing")
    if check.faults:
        write_report(check, args.report, views, design, args.steps, args.modes, time.time() - start)
        print(f"views_check: FAIL, {len(check.faults)} faults, report {args.report}")
        sys.exit(1)

    # Tool sessions
    declared = netlist_ports(os.path.join(views, f"{design}.v"))
    ports = port_bits(declared)
    if not ports:
        check.fail(f"{design}.v: no port declarations found")
    write_wrapper(os.path.join(work, "wrapper.v"), design, declared)
    with open(os.path.join(work, "chip.v"), "w") as chip:
        chip.write(f"module views_chip ();\n  {design} u_block ();\nendmodule\n")
    common = {"VIEWS_CHECK_VIEWS": views, "VIEWS_CHECK_DESIGN": design, "VIEWS_CHECK_LEFS": " ".join(args.lef),
              "VIEWS_CHECK_DEF": os.path.abspath(args.def_file), "VIEWS_CHECK_CHIP": os.path.join(work, "chip.v"),
              "VIEWS_CHECK_WRAPPER": os.path.join(work, "wrapper.v"), "VIEWS_CHECK_FEED_PITCH": f"{FEED_PITCH:g}"}
    first = next(iter(corners))
    plans = [("openroad", "layout", "layout", {}), ("openroad", "chip", "chip", {}),
             ("sta", "logic", "logic", {"VIEWS_CHECK_LIBERTY": " ".join(corners[first])})]
    for corner, files in corners.items():
        plans.append(("sta", "model", f"model_{corner}", {"VIEWS_CHECK_CORNER": corner}))
        for mode in args.modes:
            plans.append(("sta", "block", f"block_{corner}_{mode}", {"VIEWS_CHECK_CORNER": corner,
                          "VIEWS_CHECK_MODE": mode, "VIEWS_CHECK_LIBERTY": " ".join(files)}))
    plans = [plan for plan in plans if plan[1] in args.steps]
    threads = 2 if args.cores >= 2 else 1
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.cores // threads)) as pool:
        futures = [pool.submit(run_session, tool, script, step, name, threads, work, dict(common, **extra))
                   for tool, step, name, extra in plans]
        for future in futures:
            session = future.result()
            sessions[session["name"]] = session
            judge_session(check, session)
            check.sessions.append(f"{session['name']:17} {session['tool']:9} {session['seconds']:5.0f} s"
                                  f"  {session['log']}")

    # Abstract and supply feed
    physical_only = None
    blocks = set()
    if "layout" in sessions:
        physical_only = set()
        for name, kind, signal_pins in facts_of(sessions["layout"], "kit_master"):
            if kind in PHYSICAL_TYPES or (signal_pins == "0" and kind != "BLOCK"):
                physical_only.add(name)
            if kind == "BLOCK":
                blocks.add(name)
        check_layout(check, sessions["layout"], ports)
    if "chip" in sessions:
        check_supply_feed(check, sessions["chip"])

    # Netlists
    masters = check_netlists(check, views, design, sessions, physical_only)
    if "logic" in sessions:
        linked = {name: direction for name, direction in facts_of(sessions["logic"], "port")}
        if linked != ports:
            check.fail(f"{design}.v: OpenSTA's ports differ from the module's declarations")

    # Parasitics and constraints
    for name, session in sessions.items():
        if not name.startswith("block_"):
            continue
        for kind, count in facts_of(session, "annotation"):
            check.note("spef", f"{name[6:]:11} {count} {kind.replace('_', ' ')} drivers")
        dangling = 0
        for pin, loads in facts_of(session, "unannotated"):
            if loads == "0":
                dangling += 1
            else:
                check.fail(f"{name}: driver {pin} has {loads} loads and no parasitics")
        if dangling:
            check.note("spef", f"{name[6:]:11} {dangling} of them drive nothing (the clock tree's load cells)")
        for line in facts_of(session, "check_setup"):
            check.fail(f"{name}: check_setup: {' '.join(line)}")
        for min_max, worst, total, count in facts_of(session, "slack"):
            kind = "setup" if min_max == "max" else "hold"
            check.note("timing", f"{name[6:]:11} {kind:5} worst {float(worst):7.3f} ns,"
                       f" total {float(total):8.3f} ns, {count} endpoints failing")
        for (count,) in facts_of(session, "limits"):
            check.note("timing", f"{name[6:]:11} {count} pins over a slew, capacitance or fanout limit")

    # Liberty views
    for corner, files in corners.items():
        check_liberty_text(check, os.path.join(views, f"{design}_{corner}.lib"), corner, design, files[0])
        model = sessions.get(f"model_{corner}")
        if model:
            pins = {name.split("/", 1)[1]: direction for name, direction in facts_of(model, "lib_pin")}
            if pins != ports:
                difference = sorted(set(pins.items()) ^ set(ports.items()))
                check.fail(f"{design}_{corner}.lib: pins differ from the netlist's ports: {difference[:5]}")
        block = sessions.get(f"block_{corner}_func")
        if model and block:
            summary = arc_report(check, corner, read_figures(model, "model"), read_figures(block, "nominal"),
                                 read_figures(block, "ocv"), os.path.join(views, f"views_arcs_{corner}.rpt"))
            for line in summary:
                check.note("arcs", line)

    # Layout
    if "gds" in args.steps:
        gds_start = time.time()
        try:
            check_gds(check, os.path.join(views, f"{design}.gds"), design, masters, blocks, args.layers)
        except RuntimeError as error:
            check.fail(f"GDS: KLayout could not read it: {error}")
        check.sessions.append(f"{'gds':17} {'klayout':9} {time.time() - gds_start:5.0f} s  (in this script)")

    write_report(check, args.report, views, design, args.steps, args.modes, time.time() - start)
    print(f"views_check: {verdict(check, args.steps, args.modes)}, {len(check.faults)} faults, report {args.report}")
    for fault in check.faults[:20]:
        print(f"FAIL  {fault}")
    sys.exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
