#!/usr/bin/env python3
# usage: scan_fault.py FAULT --netlist IN.v [--netlist OTHER.v] --top MODULE --lef F.lef ... --out OUT.v
# Writes a copy of the first netlist with one fault, to show that the scan and
# reset checks fail on it.

import argparse
import re
import sys
from pathlib import Path

from scan_shift import BUFFER, INVERTER, SCAN_FLOP, Design, NetlistError, Parser, lef_directions


def net_text(net):
    if net.startswith("\\"):
        return net + " "
    return net


def rewire(text, instance, pin, net):
    name = re.escape(net_text(instance))
    header = re.search(r"^\s*\S+\s+" + name + r"\s*\(", text, re.M)
    if header is None:
        raise NetlistError(f"instance {instance} not found in the text")
    end = text.index(";", header.end())
    body = text[header.end():end]
    connection = re.compile(r"\." + pin + r"\((?:\\\S+ |[^()]*)\)")
    if not connection.search(body):
        raise NetlistError(f"{instance} has no pin {pin}")
    body = connection.sub(lambda _: f".{pin}({net_text(net)})", body, count=1)
    return text[:header.end()] + body + text[end:]


def chain_flop(design, top, chain):
    flops, _, _ = design.trace(top, f"scan_out[{chain}]")
    flops = [flop for flop in flops if "/" not in flop]
    if not flops:
        raise NetlistError(f"chain {chain} has no flop in {top} itself")
    return flops[len(flops) // 2]


def port_flop(design, top, port):
    drivers = design.drivers[top]
    module = design.modules[top]
    net = port
    while True:
        if net not in drivers:
            raise NetlistError(f"{net} has no driver in {top}")
        instance, pin = drivers[net]
        if instance == "assign":
            net = pin
            continue
        master = module.instances[instance][0]
        if SCAN_FLOP.match(master) and pin == "QN":
            return instance
        if BUFFER.match(master) or INVERTER.match(master):
            net = design.pins[top][instance]["A"]
            continue
        raise NetlistError(f"{port} comes from {instance} ({master}), not from a flop through buffers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan_enable_low", "scan_input_cut", "reset_removed"])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--port", default="pos_ready")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = Path(arguments.netlist[0]).read_text()
        modules = {}
        for path in arguments.netlist:
            modules.update(Parser(Path(path).read_text(), path).modules())
        design = Design(modules, lef_directions(arguments.lef))
        pins = design.pins[arguments.top]

        if arguments.fault == "scan_enable_low":
            flop = chain_flop(design, arguments.top, arguments.chain)
            text = rewire(text, flop, "SE", "1'b0")
            detail = f"SE of {flop} on chain {arguments.chain} tied low"
        elif arguments.fault == "scan_input_cut":
            flop = chain_flop(design, arguments.top, arguments.chain)
            text = rewire(text, flop, "SI", pins[flop]["D"])
            detail = f"SI of {flop} on chain {arguments.chain} moved to its D net {pins[flop]['D']}"
        else:
            flop = port_flop(design, arguments.top, arguments.port)
            text = rewire(text, flop, "D", pins[flop]["QN"])
            detail = f"D of {flop}, which drives {arguments.port}, fed from its own QN in place of the reset logic"
    except (NetlistError, OSError, KeyError) as error:
        print(f"scan_fault: {error}")
        return 1

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(f"// altered by checks/scan_fault.py: {detail}\n" + text)
    print(f"scan_fault: {detail}, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
