"""Routed length of every register-file read-port net (run in openroad -python)."""

import argparse
import collections
import os
import re
import sys

import odb

COLUMNS = 4
BITS = 32

# Flat instance names as synthesis writes them, with an optional cell-type suffix ($_DFF_P_)
SUFFIX = r"(\$\w+)?"
STORAGE = re.compile(r"u_register_file\.gen_slice\[\d+\]\.gen_entry\[\d+\]\.gen_quad\[\d+\]\.stored" + SUFFIX)
ADDRESS = re.compile(r"u_register_file\.(entry_select|quad_select)\[\d+\]" + SUFFIX)
OPERAND = re.compile(r"gen_column\[(\d+)\]\.u_column\.operand\[(\d+)\]" + SUFFIX)

SCAN_INPUTS = {"SCD"}


def fail(lines):
    for line in lines:
        print(line)
    sys.stdout.flush()
    # sys.exit prints a traceback inside openroad -python, so leave directly.
    os._exit(1)


def bare(name):
    return name.replace("\\", "")


def plain_name(inst):
    return bare(inst.getName())


def is_register(master):
    if master.isSequential():
        return True
    return any(mterm.getSigType() == "CLOCK" and mterm.getIoType() == "INPUT" for mterm in master.getMTerms())


def is_signal(iterm):
    return iterm.getSigType() not in ("POWER", "GROUND")


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if is_signal(iterm) and iterm.getIoType() == "INPUT"]


def outputs(inst):
    return [iterm for iterm in inst.getITerms() if is_signal(iterm) and iterm.getIoType() == "OUTPUT"]


def pin(iterm):
    return f"{plain_name(iterm.getInst())}/{iterm.getMTerm().getName()}"


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


def find_registers(block):
    storage, address, operand = [], [], {}
    problems = []
    for inst in block.getInsts():
        name = plain_name(inst)
        column_bit = OPERAND.fullmatch(name)
        if not (column_bit or STORAGE.fullmatch(name) or ADDRESS.fullmatch(name)):
            continue
        if inst.getMaster().isBlock() or not is_register(inst.getMaster()):
            problems.append(f"{name} ({inst.getMaster().getName()}) is named as a register but is not a flip-flop")
        elif column_bit:
            key = (int(column_bit.group(1)), int(column_bit.group(2)))
            if key in operand:
                problems.append(f"{name} and {plain_name(operand[key])} are both operand bit {key[1]} of column {key[0]}")
            operand[key] = inst
        elif STORAGE.fullmatch(name):
            storage.append(inst)
        else:
            address.append(inst)
    return storage, address, operand, problems


def trace(starts, operand_d):
    """Walks forward from the start registers' outputs through combinational cells to register inputs."""
    successors = collections.defaultdict(set)
    endpoints = collections.defaultdict(list)
    start_nets = {}
    problems = []
    queue = collections.deque()
    seen = {}

    for flop in starts:
        for output in outputs(flop):
            net = output.getNet()
            if net is None:
                problems.append(f"{pin(output)} is not connected")
                continue
            start_nets.setdefault(net.getName(), []).append(flop)
            if net.getName() not in seen:
                seen[net.getName()] = net
                queue.append(net)

    while queue:
        net = queue.popleft()
        name = net.getName()
        for iterm in net.getITerms():
            if not is_signal(iterm) or iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock() or is_register(master):
                pin_name = iterm.getMTerm().getName()
                if pin_name == "D" and inst.getName() in operand_d:
                    endpoints[name].append(("operand", pin(iterm)))
                elif pin_name in SCAN_INPUTS:
                    endpoints[name].append(("scan", pin(iterm)))
                else:
                    endpoints[name].append(("other", pin(iterm)))
                continue
            for output in outputs(inst):
                next_net = output.getNet()
                if next_net is None:
                    continue
                successors[name].add(next_net.getName())
                if next_net.getName() not in seen:
                    seen[next_net.getName()] = next_net
                    queue.append(next_net)
        for bterm in net.getBTerms():
            kind = "scan" if bterm.getName().startswith("scan_out") else "other"
            endpoints[name].append((kind, f"port {bterm.getName()}"))

    return seen, successors, endpoints, start_nets, problems


def buffer_path(net, start_nets, memo):
    """True when the net is a start register's output or follows one through single-input cells only."""
    name = net.getName()
    if name in memo:
        return memo[name]
    memo[name] = False
    if name in start_nets:
        memo[name] = True
        return True
    source = driver(net)
    if source is not None:
        cell_inputs = inputs(source.getInst())
        if len(cell_inputs) == 1 and cell_inputs[0].getNet() is not None:
            memo[name] = buffer_path(cell_inputs[0].getNet(), start_nets, memo)
    return memo[name]


def main():
    parser = argparse.ArgumentParser(description="Register-file read-port net lengths on the routed block")
    parser.add_argument("--odb", required=True, help="routed database")
    parser.add_argument("--limit", type=float, default=250.0, help="longest allowed read-port net in um")
    parser.add_argument("--report", help="file for the length of every read-port net")
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail([f"rf_net_length: FAIL, no database {args.odb}"])
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail([f"rf_net_length: FAIL, {args.odb} holds no block"])
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Start and end registers
    storage, address, operand, problems = find_registers(block)
    print(f"Start registers: {len(storage)} storage, {len(address)} read-address")
    print(f"End registers: {len(operand)} operand")
    if not storage:
        problems.append("no storage flip-flop (u_register_file.gen_slice[*].gen_entry[*].gen_quad[*].stored)")
    if not address:
        problems.append("no read-address flip-flop (u_register_file.entry_select or quad_select)")
    expected = {(column, bit) for column in range(COLUMNS) for bit in range(BITS)}
    if set(operand) != expected:
        missing = len(expected - set(operand))
        extra = len(set(operand) - expected)
        problems.append(f"{len(operand)} operand flip-flops instead of {COLUMNS} columns x {BITS} bits"
                        f" ({missing} missing, {extra} outside the range)")
    if problems:
        fail(problems + ["rf_net_length: FAIL, the registers of the read ports are not as expected"])

    # Forward trace
    operand_d = {inst.getName() for inst in operand.values()}
    seen, successors, endpoints, start_nets, problems = trace(storage + address, operand_d)

    # A net is a read-port net when an operand D input lies downstream of it.
    predecessors = collections.defaultdict(set)
    for name, nexts in successors.items():
        for next_name in nexts:
            predecessors[next_name].add(name)
    read_nets = {name for name, ends in endpoints.items() if any(kind == "operand" for kind, _ in ends)}
    queue = collections.deque(read_nets)
    while queue:
        for previous in predecessors[queue.popleft()]:
            if previous not in read_nets:
                read_nets.add(previous)
                queue.append(previous)

    # Everything else in the cone must be a scan link: a start register's Q, or buffers and
    # delay cells after it, ending on SCD pins or scan_out ports.
    memo = {}
    scan_links = 0
    for name, net in seen.items():
        for kind, where in endpoints[name]:
            if kind == "other":
                problems.append(f"{bare(name)} reaches {where}, which is not an operand register's D input")
            elif kind == "scan" and not buffer_path(net, start_nets, memo):
                problems.append(f"{bare(name)} reaches the scan input {where} through logic")
        if name in read_nets:
            continue
        if not buffer_path(net, start_nets, memo):
            problems.append(f"{bare(name)} leaves the read path through logic and reaches no operand register")
        elif not endpoints[name] and not successors[name]:
            problems.append(f"{bare(name)} has no load")
        else:
            scan_links += 1

    for name, flops in start_nets.items():
        if name not in read_nets:
            for flop in flops:
                problems.append(f"{plain_name(flop)} reaches no operand register")
    for inst in operand.values():
        data = inst.findITerm("D")
        net = data.getNet() if data is not None else None
        if net is None or net.getName() not in read_nets:
            problems.append(f"{plain_name(inst)}/D is not reached from the register file")

    shared = sum(1 for name in read_nets if any(kind == "scan" for kind, _ in endpoints[name]))
    print(f"Read-port nets: {len(read_nets)} ({shared} of them also feed a scan input)")
    print(f"Scan links left out: {scan_links}")
    if problems:
        for line in problems[:50]:
            print(line)
        if len(problems) > 50:
            print(f"... and {len(problems) - 50} more")
        noun = "faults" if len(problems) > 1 else "fault"
        fail([f"rf_net_length: FAIL, {len(problems)} {noun} in the read-port cone"])

    # Routed lengths
    # dbWire.getLength() adds up the centerline length of every wire segment and leaves vias out.
    lengths = {}
    unrouted = []
    for name in read_nets:
        wire = seen[name].getWire()
        if wire is None or wire.isGlobalWire():
            unrouted.append(name)
        else:
            lengths[name] = wire.getLength() / dbu
    if unrouted:
        for name in sorted(unrouted)[:10]:
            print(f"no routed wire: {bare(name)}")
        fail([f"rf_net_length: FAIL, not routed: {len(unrouted)} of {len(read_nets)} read-port nets have no routed wire"])

    ranked = sorted(lengths.items(), key=lambda item: (-item[1], item[0]))
    if args.report:
        with open(args.report, "w") as report:
            report.write("length_um\tnet\tdriver\n")
            for name, length in ranked:
                source = driver(seen[name])
                report.write(f"{length:.2f}\t{bare(name)}\t{pin(source) if source else '-'}\n")

    print("Longest read-port nets (um of routed wire):")
    for name, length in ranked[:10]:
        source = driver(seen[name])
        print(f"  {length:8.2f}  {bare(name)}  (from {pin(source) if source else '-'})")
    over = [(name, length) for name, length in ranked if length > args.limit]
    for name, length in over:
        print(f"longer than {args.limit:g} um: {bare(name)} {length:.2f} um")
    verdict = "FAIL" if over else "PASS"
    print(f"rf_net_length: {verdict}, {len(ranked)} read-port nets, longest {ranked[0][1]:.2f} um,"
          f" {len(over)} over the limit of {args.limit:g} um")
    if over:
        fail([])


main()
