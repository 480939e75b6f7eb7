#!/usr/bin/env python3
"""Derive a metal-only functional patch: the input pins of a routed netlist
that, tied to a constant, make every register's next state equal to that of
the netlist synthesized from the changed RTL."""

import argparse
import glob
import gzip
import random
import re
import sys

PATTERN_BITS = 512
MASK = (1 << PATTERN_BITS) - 1
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")


class PatchError(Exception):
    pass


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 3000].split("timing")[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
                function = re.search(r'function\s*:\s*"([^"]+)"', head)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def python_expression(function):
    if function.strip() in ("0", "1"):
        return str(MASK if function.strip() == "1" else 0)
    expression = function.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\)\s*\(", ")&(", expression)
    expression = re.sub(r"(\w)\s+(?=[\w~(])", r"\1&", expression)
    expression = re.sub(r"\)\s+(?=[\w~(])", ")&", expression)
    return expression


class Netlist:
    def __init__(self, path, cells):
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            raise PatchError(f"{path}: no module")
        body = module.group(3)
        self.inputs = set()
        for names in re.findall(r"\binput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
            high, low, ports = names
            for port in ports.split(","):
                port = port.strip()
                if high:
                    for bit in range(int(low), int(high) + 1):
                        self.inputs.add(f"{port}[{bit}]")
                else:
                    self.inputs.add(port)
        self.instances = {}
        statements = re.finditer(r"(?:^|;)\s*([A-Za-z]\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*(?=;)", body, re.S)
        for statement in statements:
            master, name, connections = statement.groups()
            if master in ("input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if net:
                    pins[pin] = net.lstrip("\\").strip()
            self.instances[name] = (master, pins)
        outputs = set()
        self.outputs = set()
        for high, low, ports in re.findall(r"\boutput\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
            for port in ports.split(","):
                port = port.strip()
                outputs.add(port)
                if high:
                    self.outputs.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
                else:
                    self.outputs.add(port)
        # An assign may only drive an output port, which nothing reads.
        for target, _ in re.findall(r"\bassign\s+([^=]+)=\s*([^;]+);", body):
            if re.sub(r"\[\d+\]$", "", target.strip()) not in outputs:
                raise PatchError(f"{path}: an assign drives {target.strip()}, which is no output port")
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            library = cells.get(master)
            if library is None:
                if master.startswith(("fakeram", "fakeregfile")):
                    library = {}
                else:
                    raise PatchError(f"{path}: no library cell {master} ({name})")
            for pin, net in pins.items():
                direction = library.get(pin, ("output" if master.startswith("fake") and pin.startswith("r") else "input",))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        return self.instances[name][0].startswith(SEQUENTIAL) and not self.instances[name][0].startswith("ICG")


class Simulator:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.constants = constants
        self.compiled = {}
        self.order = self.sort()

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile(python_expression(self.cells[master][pin][1]), key[0], "eval")
        return self.compiled[key]

    def combinational(self, name):
        master, _ = self.netlist.instances[name]
        return not master.startswith(SEQUENTIAL) and not master.startswith("fake") and master in self.cells

    def sort(self):
        order = []
        state = {}
        for root in self.netlist.instances:
            if not self.combinational(root) or root in state:
                continue
            stack = [(root, False)]
            while stack:
                name, expanded = stack.pop()
                if expanded:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name) == 2:
                    continue
                if state.get(name) == 1:
                    raise PatchError(f"combinational loop through {name}")
                state[name] = 1
                stack.append((name, True))
                master, pins = self.netlist.instances[name]
                for pin, net in pins.items():
                    if self.cells[master].get(pin, (None,))[0] == "output":
                        continue
                    source = self.netlist.driver.get(net)
                    if source and self.combinational(source[0]) and state.get(source[0]) != 2:
                        if state.get(source[0]) == 1:
                            raise PatchError(f"combinational loop through {source[0]}")
                        stack.append((source[0], False))
        return order

    def run(self, sources, ties=None, only=None):
        """sources: net -> pattern for every register output and input port.
        With only, the cells outside that set keep the values in sources."""
        ties = ties or {}
        values = dict(sources)
        for net, value in self.constants.items():
            values[net] = value
        for name in self.order:
            if only is not None and name not in only:
                continue
            master, pins = self.netlist.instances[name]
            environment = {}
            for pin, net in pins.items():
                if (name, pin) in ties:
                    environment[pin] = MASK if ties[(name, pin)] else 0
                elif self.cells[master].get(pin, (None,))[0] != "output":
                    environment[pin] = values.get(net, 0)
            for pin, net in pins.items():
                library = self.cells[master].get(pin, (None, None))
                if library[0] == "output" and library[1]:
                    values[net] = eval(self.function(master, pin), {}, environment) & MASK
        return values


def register_state(netlist, name):
    """The register's stored value as a net and a polarity."""
    master, pins = netlist.instances[name]
    if "QN" in pins:
        return pins["QN"], True
    if "Q" in pins:
        return pins["Q"], False
    return None, False


def next_state(netlist, name, values):
    master, pins = netlist.instances[name]
    data = values.get(pins.get("D"), 0)
    return data


def floating_point_value(rng, kind):
    sign = rng.getrandbits(1) << 31
    if kind == "zero":
        return sign
    if kind == "infinite":
        return sign | (0xFF << 23)
    if kind == "nan":
        if rng.random() < 0.5:
            return sign | (0xFF << 23) | (1 << rng.randrange(23))
        return sign | (0xFF << 23) | (rng.getrandbits(23) or 1)
    if kind == "small":
        if rng.random() < 0.5:
            return sign | (1 << rng.randrange(23))
        return sign | rng.getrandbits(23)
    mantissa = rng.getrandbits(23)
    if rng.random() < 0.3:
        mantissa = 1 << rng.randrange(23)
    return sign | (rng.randrange(1, 255) << 23) | mantissa


def patterns(netlist, rng, buses):
    """Random register states, with the floating-point buses given by
    pattern drawn from zeros, infinities, NaNs and finite values."""
    states = {}
    for name in sorted(netlist.instances):
        if netlist.is_register(name):
            states[name] = rng.getrandbits(PATTERN_BITS)
    for bus in buses:
        members = {}
        for name in states:
            match = re.fullmatch(bus, name)
            if match:
                members.setdefault(match.group(1), {})[int(match.group(2))] = name
        if not members:
            raise PatchError(f"no register matches {bus}")
        for word, bits in members.items():
            if sorted(bits) != list(range(32)):
                raise PatchError(f"{bus}: word {word} has bits {sorted(bits)}")
            values = [floating_point_value(rng, rng.choice(["zero", "infinite", "nan", "small", "finite", "finite"]))
                      for _ in range(PATTERN_BITS)]
            for bit, name in bits.items():
                pattern = 0
                for index, value in enumerate(values):
                    pattern |= ((value >> bit) & 1) << index
                states[name] = pattern
    return states


def named_pattern(seed, key):
    return random.Random(f"{seed}:{key}").getrandbits(PATTERN_BITS)


def sources_of(netlist, states, seed, held):
    """Register outputs, input ports and SRAM outputs. Ports and SRAM pins
    get patterns by name, so that both netlists see the same ones."""
    sources = {}
    for name, state in states.items():
        net, inverted = register_state(netlist, name)
        if net:
            sources[net] = (~state & MASK) if inverted else state
    for port in netlist.inputs:
        sources[port] = held.get(port, named_pattern(seed, port))
    for name, (master, pins) in netlist.instances.items():
        if master.startswith("fake"):
            for pin, net in pins.items():
                if netlist.driver.get(net) == (name, pin):
                    sources[net] = named_pattern(seed, f"{name}/{pin}")
    return sources


def observed(netlist, point, values):
    """A register's next state, a clock gate's enable, an output port or an
    SRAM input, by name in either netlist."""
    kind, name = point
    if kind == "register":
        return next_state(netlist, name, values)
    if kind == "port":
        return values.get(name, 0)
    instance, pin = name.rsplit("/", 1)
    return values.get(netlist.instances[instance][1].get(pin), 0)


def mismatches(old, new, old_values, new_values, points):
    total = {}
    for point in points:
        difference = observed(old, point, old_values) ^ observed(new, point, new_values)
        if difference:
            total[point] = bin(difference).count("1")
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist to patch")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--float-bus", action="append", default=[],
                        help="regular expression of a 32-bit floating-point register bus, groups (word, bit)")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0 or PORT=1 in functional mode")
    parser.add_argument("--max-edits", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="Tcl list of the edits")
    arguments = parser.parse_args()

    cells = {}
    for pattern in arguments.liberty:
        cells.update(read_liberty(sorted(glob.glob(pattern))))
    old = Netlist(arguments.netlist, cells)
    new = Netlist(arguments.reference, cells)
    held = {}
    for item in arguments.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0

    # registers by name in both netlists
    old_registers = {name for name in old.instances if old.is_register(name)}
    new_registers = {name for name in new.instances if new.is_register(name)}
    registers = sorted(old_registers & new_registers)
    missing = new_registers - old_registers
    if missing:
        raise PatchError(f"{len(missing)} registers of the reference are not in the netlist, "
                         f"first {sorted(missing)[:3]}")
    print(f"patch: {len(registers)} registers in both netlists, "
          f"{len(old_registers - new_registers)} of the netlist alone (spares and scan)")

    # Points compared: next states, clock-gate enables and SRAM inputs of
    # cells found in both netlists, and the output ports but the scan outputs.
    points = [("register", name) for name in registers]
    for name in sorted(set(old.instances) & set(new.instances)):
        master = old.instances[name][0]
        if master.startswith("ICG"):
            points.append(("pin", f"{name}/ENA"))
        elif master.startswith("fake"):
            points.extend(("pin", f"{name}/{pin}") for pin, net in sorted(old.instances[name][1].items())
                          if old.driver.get(net) != (name, pin) and pin != "clk")
    points.extend(("port", port) for port in sorted(old.outputs & new.outputs) if not port.startswith("scan_out"))
    print(f"patch: {len(points)} points compared ({len(registers)} next states)")

    old_simulator = Simulator(old, cells, {})
    new_simulator = Simulator(new, cells, {})

    def compare(seed, ties=None):
        rng = random.Random(seed)
        states = patterns(new, rng, arguments.float_bus)
        for name in old_registers - new_registers:
            states[name] = 0
        old_sources = sources_of(old, states, seed, held)
        new_sources = sources_of(new, {name: states[name] for name in new_registers}, seed, held)
        old_values = old_simulator.run(old_sources, ties)
        new_values = new_simulator.run(new_sources)
        return mismatches(old, new, old_values, new_values, points), old_values, new_values

    differing, old_values, new_values = compare(arguments.seed)
    print(f"patch: {len(differing)} points differ before the patch, "
          f"{sum(1 for kind, _ in differing if kind == 'register')} of them next states")
    if not differing:
        raise PatchError("the netlists do not differ: nothing to patch")

    def point_net(point):
        kind, name = point
        if kind == "register":
            return old.instances[name][1].get("D")
        if kind == "port":
            return name
        instance, pin = name.rsplit("/", 1)
        return old.instances[instance][1].get(pin)

    # candidate pins: inputs of the combinational fan-in of the differing points
    candidates = []
    seen = set()
    frontier = [point_net(point) for point in differing]
    while frontier:
        net = frontier.pop()
        source = old.driver.get(net)
        if not source or source[0] in seen or not old_simulator.combinational(source[0]):
            continue
        seen.add(source[0])
        master, pins = old.instances[source[0]]
        for pin, input_net in pins.items():
            if cells[master].get(pin, (None,))[0] == "input":
                candidates.append((source[0], pin))
                frontier.append(input_net)
    print(f"patch: {len(candidates)} input pins in the fan-in of the differing points")

    # Trials re-evaluate only the fan-in cone, scored on every point that
    # comes out of it.
    scope = [point for point in points if old.driver.get(point_net(point), (None,))[0] in seen]
    print(f"patch: {len(scope)} points come out of the cone")

    def score(ties):
        values = old_simulator.run(old_values, ties, seen)
        return sum(mismatches(old, new, values, new_values, scope).values())

    ties = {}
    rejected = set()
    remaining = sum(differing.values())
    for _ in range(arguments.max_edits):
        best = None
        for candidate in candidates:
            if candidate in ties:
                continue
            for value in (1, 0):
                if (candidate, value) in rejected:
                    continue
                trial = dict(ties)
                trial[candidate] = value
                result = score(trial)
                if best is None or result < best[0]:
                    best = (result, candidate, value)
        if best is None or best[0] >= remaining:
            break
        trial = dict(ties)
        trial[best[1]] = best[2]
        if compare(arguments.seed, trial)[0].keys() - differing.keys():
            rejected.add((best[1], best[2]))
            print(f"patch: tying {best[1][0]}/{best[1][1]} to {best[2]} changes points outside the change")
            continue
        ties = trial
        remaining = best[0]
        print(f"patch: tie {best[1][0]}/{best[1][1]} to {best[2]}, {remaining} differing bits left")
        if remaining == 0:
            break
    if remaining:
        raise PatchError(f"no patch of at most {arguments.max_edits} tied pins: {remaining} differing bits left")

    # a second set of patterns must agree as well
    result = compare(arguments.seed + 100, ties)[0]
    if result:
        raise PatchError(f"the patch fails on new patterns at {sorted(result)[:3]}")
    print(f"patch: {len(ties)} tied pins, every point equal on {2 * PATTERN_BITS} patterns")

    with open(arguments.out, "w") as handle:
        handle.write("# generated by flow/eco_patch.py\n")
        handle.write("set eco_ties {\n")
        for (instance, pin), value in sorted(ties.items()):
            handle.write(f"  {{{{{instance}}} {pin} {value}}}\n")
        handle.write("}\n")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"patch: error: {error}", file=sys.stderr)
        sys.exit(1)
