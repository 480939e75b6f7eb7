#!/usr/bin/env python3
# usage: scan_shift.py prepare --netlist TOP.v [--netlist VIEW.v] --top MODULE --lef F.lef ... --out DIR
#        scan_shift.py judge --out DIR --log SIM.log --plan SCOPE:CLOCK*COUNT ...

import argparse
import random
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(LO|HI)x\w+_ASAP7_75t_\w+$")
SPARE = re.compile(r"^spare_g\d+_\w+$")
SPARE_INPUTS = ("CLK", "D", "SI", "SE")

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<mark>\S)",
    re.S,
)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "escaped":
            yield "name", "\\" + match.group("escaped")
        else:
            yield kind, match.group(kind)


def constant_bits(text):
    if "'" not in text:
        return ["const"]
    width = int(text.split("'")[0])
    return ["const"] * width


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if self.peek() == ")":
            return []
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{value}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return module.bits(value)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    width = self.range()
                while True:
                    name = self.take()
                    if width is not None:
                        module.ranges[name] = width
                    if word != "wire":
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                self.instance(module, word)

    def instance(self, module, master):
        if self.peek() == "#":
            depth = 0
            while True:
                word = self.take()
                depth += (word == "(") - (word == ")")
                if word == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.pins = {}
        self.memo = {}
        for module in modules.values():
            self.connect(module)

    def pin_bits(self, master, pin, width):
        if width == 1:
            return [pin]
        if master in self.modules:
            bits = self.modules[master].bits(pin)
            if len(bits) == width:
                return bits
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def direction(self, master, pin_bit):
        if master in self.modules:
            base = pin_bit.split("[")[0]
            return self.modules[master].directions.get(base, "").upper()
        if master not in self.cells:
            raise NetlistError(f"no LEF view and no module for {master}")
        return self.cells[master].get(pin_bit, "").upper()

    def connect(self, module):
        drivers = {}
        pins = {}
        for name, (master, connections) in module.instances.items():
            pins[name] = {}
            for pin, nets in connections.items():
                for pin_bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                    pins[name][pin_bit] = net
                    if net != "const" and self.direction(master, pin_bit) == "OUTPUT":
                        drivers[net] = (name, pin_bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        self.drivers[module.name] = drivers
        self.pins[module.name] = pins

    def trace(self, module_name, net):
        """Follows a net back to an input port of its module.

        Returns the flops passed, last first, the number of inversions and
        the input port bit.
        """
        key = (module_name, net)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        pins = self.pins[module_name]
        start = net
        flops = []
        inversions = 0
        seen = set()
        while True:
            base = net.split("[")[0]
            if module.directions.get(base) == "input":
                break
            if net in seen:
                raise NetlistError(f"{module_name}: the path from {start} loops at {net}")
            seen.add(net)
            if net not in drivers:
                raise NetlistError(f"{module_name}: net {net} on the path from {start} has no driver")
            instance, pin = drivers[net]
            if instance == "assign":
                net = pin
                continue
            master = module.instances[instance][0]
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(instance)
                inversions += 1
                net = pins[instance]["SI"]
            elif BUFFER.match(master):
                net = pins[instance]["A"]
            elif INVERTER.match(master):
                inversions += 1
                net = pins[instance]["A"]
            elif master in self.modules:
                inner_flops, inner_inversions, inner_port = self.trace(master, pin)
                flops += [f"{instance}/{flop}" for flop in inner_flops]
                inversions += inner_inversions
                net = pins[instance][inner_port]
            else:
                raise NetlistError(f"{module_name}: net {net} on the path from {start} is driven by {instance} ({master}/{pin})")
        self.memo[key] = (flops, inversions, net)
        return self.memo[key]

    def clock_port(self, module_name, net):
        """The input port that a clock net comes from, through buffers,
        inverters, clock gates and the outputs of sub-modules."""
        key = ("clock", module_name, net)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        drivers = self.drivers[module_name]
        pins = self.pins[module_name]
        start = net
        seen = set()
        port = "?"
        while net not in seen:
            seen.add(net)
            if module.directions.get(net.split("[")[0]) == "input":
                port = net
                break
            if net not in drivers:
                break
            instance, pin = drivers[net]
            if instance == "assign":
                net = pin
                continue
            master = module.instances[instance][0]
            if BUFFER.match(master) or INVERTER.match(master):
                net = pins[instance]["A"]
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                net = pins[instance]["CLK"]
            elif master in self.modules:
                net = pins[instance].get(self.clock_port(master, pin), "?")
            else:
                break
        self.memo[key] = port
        return port

    def flop_clock(self, top, path):
        parts = path.split("/")
        modules = [top]
        for instance in parts[:-1]:
            modules.append(self.modules[modules[-1]].instances[instance][0])
        port = self.clock_port(modules[-1], self.pins[modules[-1]][parts[-1]]["CLK"])
        for level in range(len(parts) - 2, -1, -1):
            if port == "?":
                break
            parent = modules[level]
            port = self.clock_port(parent, self.pins[parent][parts[level]].get(port, "?"))
        return port

    def spare_flops(self, module_name, prefix=""):
        """The spare flops by path, and those of their inputs that no tie
        cell drives."""
        module = self.modules[module_name]
        found = []
        untied = []
        for name, (master, _) in module.instances.items():
            if master in self.modules:
                inner_found, inner_untied = self.spare_flops(master, f"{prefix}{name}/")
                found += inner_found
                untied += inner_untied
            elif SCAN_FLOP.match(master) and SPARE.match(name):
                found.append(prefix + name)
                for pin in SPARE_INPUTS:
                    net = self.pins[module_name][name].get(pin)
                    driver = self.drivers[module_name].get(net)
                    if driver is None or driver[0] == "assign" or not TIE.match(module.instances[driver[0]][0]):
                        untied.append(f"{prefix}{name}/{pin}")
        return found, untied

    def count(self, module_name, pattern):
        total = 0
        for master, _ in self.modules[module_name].instances.values():
            if pattern.match(master):
                total += 1
            elif master in self.modules:
                total += self.count(master, pattern)
        return total


def prepare(arguments):
    modules = {}
    for path in arguments.netlist:
        modules.update(Parser(Path(path).read_text(), path).modules())
    if arguments.top not in modules:
        raise NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    design = Design(modules, lef_directions(arguments.lef))
    top = modules[arguments.top]
    outputs = top.bits("scan_out")
    chains = len(outputs)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    rows = []
    for chain in range(chains):
        port = f"scan_out[{chain}]"
        flops, inversions, source = design.trace(arguments.top, port)
        scopes = sorted({flop.split("/")[0] if "/" in flop else arguments.top for flop in flops})
        clocks = sorted({design.flop_clock(arguments.top, flop) for flop in flops})
        rows.append((chain, len(flops), inversions % 2, source, flops, "+".join(scopes) or "-", "+".join(clocks) or "-"))

    # Spare flops are scan flops that stay off the chains, with every input
    # on a tie cell.
    spares, untied = design.spare_flops(arguments.top)
    all_scan_flops = design.count(arguments.top, SCAN_FLOP)
    other_flops = design.count(arguments.top, FLOP) - all_scan_flops
    scan_flops = all_scan_flops - len(spares)
    cycles = max(2 * row[1] + arguments.margin for row in rows)

    generator = random.Random(arguments.seed)
    stimulus = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]

    with open(out / "chains.txt", "w") as table:
        table.write(f"# written by checks/scan_shift.py prepare from {' '.join(arguments.netlist)}\n")
        table.write(f"top {arguments.top}\n")
        table.write(f"cycles {cycles}\n")
        table.write(f"scan_flops {scan_flops}\n")
        table.write(f"other_flops {other_flops}\n")
        table.write(f"spare_flops {len(spares)}\n")
        table.write(f"spare_untied {len(untied)} {','.join(untied[:5]) or '-'}\n")
        for chain, length, inverting, source, flops, scope, clock in rows:
            first = flops[-1] if flops else "-"
            last = flops[0] if flops else "-"
            table.write(f"chain {chain} {length} {inverting} {source} {scope} {clock} {first} {last}\n")
        all_flops = [flop for row in rows for flop in row[4]]
        repeated = len(all_flops) - len(set(all_flops))
        table.write(f"repeated {repeated}\n")
        on_chains = [flop for flop in all_flops if SPARE.match(flop.split("/")[-1])]
        table.write(f"spare_on_chains {len(on_chains)} {','.join(on_chains[:5]) or '-'}\n")

    # The sample before edge n sees the bit that entered length edges earlier.
    words = {"scan_in.hex": [], "expected.hex": [], "compare.hex": []}
    digits = (chains + 3) // 4
    for cycle in range(cycles):
        driven = expected = compare = 0
        for chain, length, inverting, *_ in rows:
            driven |= stimulus[chain][cycle] << chain
            if length <= cycle:
                expected |= (stimulus[chain][cycle - length] ^ inverting) << chain
                compare |= 1 << chain
        words["scan_in.hex"].append(driven)
        words["expected.hex"].append(expected)
        words["compare.hex"].append(compare)
    for name, values in words.items():
        with open(out / name, "w") as handle:
            handle.write(f"// written by checks/scan_shift.py prepare, seed {arguments.seed}\n")
            handle.writelines(f"{value:0{digits}x}\n" for value in values)

    with open(out / "plusargs.f", "w") as handle:
        handle.write(f"+cycles={cycles}\n+patterns={out}\n")

    for chain, length, inverting, source, _, scope, clock in rows:
        polarity = "inverting" if inverting else "non-inverting"
        print(f"scan: chain {chain} from {source}, {length} flops in {scope} on {clock}, {polarity}")
    print(f"scan: {scan_flops} scan flops, {other_flops} other flops, {len(spares)} spare flops, {cycles} shift cycles")


def expand_plan(words):
    plan = []
    for word in words:
        entry, _, count = word.partition("*")
        scope, _, clock = entry.partition(":")
        plan += [(scope, clock)] * int(count or 1)
    return plan


def judge(arguments):
    out = Path(arguments.out)
    table = {}
    chains = {}
    for line in (out / "chains.txt").read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains[int(words[1])] = {"length": int(words[2]), "inverting": int(words[3]), "source": words[4],
                                     "scope": words[5], "clock": words[6]}
        else:
            table[words[0]] = words[1]
            table[words[0] + "_names"] = words[2] if len(words) > 2 else "-"
    for name in ("top", "cycles", "scan_flops", "repeated", "spare_flops", "spare_untied", "spare_on_chains"):
        if name not in table:
            raise NetlistError(f"{out / 'chains.txt'} has no line {name}")
    if not chains:
        raise NetlistError(f"{out / 'chains.txt'} lists no chain")
    plan = expand_plan(arguments.plan)

    results = {}
    details = []
    finished = False
    pattern = re.compile(r"^scan: chain (\d+): (\d+) bits compared, (\d+) mismatches, (\d+) unknown$")
    for line in Path(arguments.log).read_text().splitlines():
        line = line.strip()
        match = pattern.match(line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("scan: chain ") and ", cycle " in line:
            details.append(line)
        elif line == "scan: shift finished":
            finished = True

    passed = failed = 0

    def rule(name, good, detail):
        nonlocal passed, failed
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        passed += good
        failed += not good

    print(f"chains: {len(chains)} in {table['top']}")
    print(f"shift cycles: {table['cycles']}")
    print(f"flops off the chains: {table.get('other_flops', 'not listed')} synchronizer first stages, "
          f"{table['spare_flops']} spare flops")
    for index in sorted(chains):
        chain = chains[index]
        polarity = "inverting" if chain["inverting"] else "non-inverting"
        print(f"chain_{index} length: {chain['length']} in {chain['scope']} on {chain['clock']}, {polarity}")
    for line in details:
        print(line)
    rule("chain_plan", len(chains) == len(plan), f"{len(chains)} chains, {len(plan)} planned")
    for index in sorted(chains):
        chain = chains[index]
        expected_source = f"scan_in[{index}]"
        place = (chain["scope"], chain["clock"])
        if chain["source"] != expected_source:
            rule(f"chain_{index}", False, f"starts at {chain['source']}, not {expected_source}")
        elif chain["length"] == 0:
            rule(f"chain_{index}", False, "holds no flop")
        elif index < len(plan) and place != plan[index]:
            rule(f"chain_{index}", False, f"flops in {place[0]} on {place[1]}, planned in {plan[index][0]} on {plan[index][1]}")
        elif index not in results:
            rule(f"chain_{index}", False, "no result in the simulation log")
        else:
            compared, mismatches, unknown = results[index]
            needed = chain["length"] + arguments.margin
            good = mismatches == 0 and unknown == 0 and compared >= needed
            rule(f"chain_{index}", good,
                 f"{chain['length']} flops, {compared} bits compared (at least {needed}), "
                 f"{mismatches} mismatches, {unknown} unknown")
    extra = sorted(set(results) - set(chains))
    rule("chain_set", not extra, f"{len(results)} chains in the log, {len(chains)} in the netlist")
    total = sum(chain["length"] for chain in chains.values())
    rule("chains_cover", total == int(table["scan_flops"]) and int(table["repeated"]) == 0,
         f"{total} flops on chains, {table['scan_flops']} scan flops in the netlist, "
         f"{table['repeated']} on two chains")
    rule("spare_flops", int(table["spare_untied"]) == 0 and int(table["spare_on_chains"]) == 0,
         f"{table['spare_flops']} spare flops off the chains, {table['spare_on_chains']} on a chain"
         f"{' (' + table['spare_on_chains_names'] + ')' if int(table['spare_on_chains']) else ''}, "
         f"{table['spare_untied']} of their inputs not on a tie cell"
         f"{' (' + table['spare_untied_names'] + ')' if int(table['spare_untied']) else ''}")
    rule("finished", finished, "the simulation ran to its end" if finished else "no end line in the simulation log")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("prepare")
    making.add_argument("--netlist", action="append", required=True)
    making.add_argument("--lef", action="append", default=[])
    making.add_argument("--top", required=True)
    making.add_argument("--out", required=True)
    making.add_argument("--seed", type=int, default=1)
    making.add_argument("--margin", type=int, default=64)
    judging = commands.add_parser("judge")
    judging.add_argument("--out", required=True)
    judging.add_argument("--log", required=True)
    judging.add_argument("--margin", type=int, default=64)
    judging.add_argument("--plan", nargs="+", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return 0 if judge(arguments) else 1
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan_shift: {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
