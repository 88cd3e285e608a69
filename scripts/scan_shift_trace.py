#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from each scan_out back to its scan_in."""

import argparse
import json
import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON of the netlist")
    parser.add_argument("--top", default="hog_engine")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--table", required=True, help="hex table for the testbench, one chain a line")
    parser.add_argument("--order", required=True, help="flip-flops of every chain, scan_in first")
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.top]
    ports = module["ports"]
    cells = module["cells"]
    errors = []

    # Driver of every net bit
    drivers = {}
    for name, port in ports.items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers.setdefault(bit, []).append(("port", f"{name}[{index}]"))
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    drivers.setdefault(bit, []).append((name, pin))

    for port in ("scan_in", "scan_out"):
        width = len(ports.get(port, {}).get("bits", []))
        if width != args.chains:
            errors.append(f"{port} has {width} bits, {args.chains} chains are expected")
    if errors:
        report(errors, 0)

    # Each chain from its scan_out back to its scan_in, through buffers and inverters
    chains = []
    owner = {}
    broken = 0
    buffers = inverters = 0
    for chain in range(args.chains):
        bit = ports["scan_out"]["bits"][chain]
        flops = []
        inverted = False
        seen = set()
        problem = None
        while problem is None:
            if isinstance(bit, str):
                problem = f"constant {bit} on the chain"
                break
            if bit in seen:
                problem = "combinational loop"
                break
            seen.add(bit)
            driver = drivers.get(bit, [])
            if len(driver) != 1:
                problem = f"net bit {bit} has {len(driver)} drivers" if driver else "undriven net"
                break
            name, pin = driver[0]
            if name == "port":
                if pin != f"scan_in[{chain}]":
                    problem = f"reaches input {pin}"
                break
            cell_type = cells[name]["type"]
            if BUFFER.match(cell_type) or INVERTER.match(cell_type):
                inverted ^= bool(INVERTER.match(cell_type))
                inverters += bool(INVERTER.match(cell_type))
                buffers += bool(BUFFER.match(cell_type))
                previous = "A"
            elif SCAN_FLOP.match(cell_type) and pin in ("Q", "Q_N"):
                if name in owner:
                    problem = f"{name} is already in chain {owner[name]}"
                    break
                owner[name] = chain
                flops.append(name)
                inverted ^= pin == "Q_N"
                previous = "SCD"
            else:
                problem = f"net driven by {name}/{pin} ({cell_type})"
                break
            bits = cells[name]["connections"].get(previous, [])
            if not bits:
                problem = f"{name}/{previous} is open"
                break
            bit = bits[0]
        flops.reverse()
        if problem is None and not flops:
            problem = "no flip-flops"
        if problem is None and len(flops) > args.max_length:
            problem = f"longer than {args.max_length} flip-flops"
        polarity = "inverting" if inverted else "non-inverting"
        if problem:
            broken += 1
            print(f"chain {chain:2d}: {len(flops):4d} flip-flops back from scan_out, FAIL ({problem})")
        else:
            print(f"chain {chain:2d}: {len(flops):4d} flip-flops, {polarity}")
        chains.append((flops, inverted))

    # Every scan flip-flop in a chain
    loose = sorted(name for name, cell in cells.items() if SCAN_FLOP.match(cell["type"]) and name not in owner)
    if loose:
        errors.append(f"{len(loose)} scan flip-flops in no chain, first {', '.join(loose[:5])}")

    with open(args.order, "w") as order:
        for chain, (flops, inverted) in enumerate(chains):
            order.writelines(f"{chain} {position} {name}\n" for position, name in enumerate(flops))
    if broken or errors:
        report(errors, broken)
    with open(args.table, "w") as table:
        table.writelines(f"{len(flops):03x}{int(inverted)}\n" for flops, inverted in chains)
    longest = max(len(flops) for flops, _ in chains)
    print(f"TRACE PASS: {args.chains} chains, {len(owner)} scan flip-flops, longest {longest}, "
          f"{buffers} buffers and {inverters} inverters on the links")


def report(errors, broken):
    for error in errors:
        print(f"TRACE ERROR: {error}")
    print(f"TRACE FAIL: {broken} broken chains, {len(errors)} other errors")
    sys.exit(1)


if __name__ == "__main__":
    main()
