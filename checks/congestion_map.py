# usage: python3 checks/congestion_map.py GUIDE_FILE DEF_FILE OUT.png --layers M2-M5 --adjustment 0.15
#        --tech-lef TECH.lef [--lef MACRO.lef ...]

import argparse
import bisect
import collections
import os
import re
import struct
import sys
import zlib


def fail(message):
    sys.exit(f"congestion: {message}")


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


# LEF

LEF_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "SPACING", "ARRAY"}


def lef_tokens(path):
    text = read_text(path, "LEF")
    text = re.sub(r'"[^"]*"|#[^\n]*', " ", text)
    return text.replace(";", " ; ").split()


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index
    return len(tokens)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)


def read_layer(tokens, layers, name):
    layer = layers.setdefault(name, {"type": None, "direction": None, "pitch": None, "order": len(layers)})
    for words in statements(tokens):
        if words[0] == "TYPE" and layer["type"] is None:
            layer["type"] = words[1]
        elif words[0] == "DIRECTION" and layer["direction"] is None:
            layer["direction"] = words[1]
        elif words[0] == "PITCH" and layer["pitch"] is None:
            values = [float(word) for word in words[1:3]]
            layer["pitch"] = (values[0], values[-1])


def read_macro(tokens, path):
    macro = {"size": None, "origin": (0.0, 0.0), "obs": collections.defaultdict(list), "lef": path}
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "PIN":
            position = block_end(tokens, position + 2, tokens[position + 1]) + 2
        elif word == "OBS":
            end = tokens.index("END", position)
            layer = None
            for words in statements(tokens[position + 1:end]):
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    numbers = [float(word) for word in words[1:] if not word.startswith("MASK")][-4:]
                    macro["obs"][layer].append(numbers)
            position = end + 1
        else:
            end = position
            while end < len(tokens) and tokens[end] != ";":
                end += 1
            words = tokens[position:end]
            if word == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif word == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            position = end + 1
    return macro


def read_lef(path, layers, macros):
    tokens = lef_tokens(path)
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "END" and position + 1 < len(tokens) and tokens[position + 1] == "LIBRARY":
            break
        if word in ("LAYER", "MACRO"):
            name = tokens[position + 1]
            end = block_end(tokens, position + 2, name)
            if word == "LAYER":
                read_layer(tokens[position + 2:end], layers, name)
            else:
                macros[name] = read_macro(tokens[position + 2:end], path)
            position = end + 2
        elif word in LEF_BLOCKS:
            name = word if word in ("UNITS", "PROPERTYDEFINITIONS") else tokens[position + 1]
            position = block_end(tokens, position + 1, name) + 2
        else:
            while position < len(tokens) and tokens[position] != ";":
                position += 1
            position += 1


def layer_range(text, layers):
    routing = sorted((layer["order"], name) for name, layer in layers.items() if layer["type"] == "ROUTING")
    names = [name for _, name in routing]
    bounds = text.split("-")
    if len(bounds) > 2 or not all(bounds):
        fail(f"--layers {text} is not a layer or a range such as M2-M5")
    for bound in bounds:
        if bound not in names:
            fail(f"--layers {text}: no routing layer {bound} in the tech LEF")
    first, last = names.index(bounds[0]), names.index(bounds[-1])
    if first > last:
        fail(f"--layers {text} runs downwards")
    for name in names[first:last + 1]:
        if layers[name]["direction"] not in ("HORIZONTAL", "VERTICAL"):
            fail(f"layer {name} has no DIRECTION in the tech LEF")
    return names[first:last + 1]


# DEF

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_def(path, macros):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if not die:
        fail(f"{path} has no DIEAREA")
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    if len(points) < 4 or len(points) % 2:
        fail(f"{path}: DIEAREA is not a list of points")
    xs, ys = points[0::2], points[1::2]
    design = {"units": int(units.group(1)), "die": (min(xs), min(ys), max(xs), max(ys)),
              "tracks": {}, "straps": [], "instances": []}
    if design["die"][2] <= design["die"][0] or design["die"][3] <= design["die"][1]:
        fail(f"{path}: DIEAREA is empty")

    for axis, start, count, step, names in re.findall(
            r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]*);",
            text, re.M):
        for name in names.split():
            coordinates = design["tracks"].setdefault((name, axis), set())
            coordinates.update(range(int(start), int(start) + int(count) * int(step), int(step)))

    begin = re.search(r"^\s*SPECIALNETS\s+\d+\s*;", text, re.M)
    if begin:
        end = text.find("END SPECIALNETS", begin.end())
        for layer, width, path_text in re.findall(
                r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)(?:\s*\+\s*(?:SHAPE|MASK)\s+\w+)*((?:\s*\(\s*\S+\s+\S+(?:\s+-?\d+)?\s*\))+)",
                text[begin.end():end]):
            points = re.findall(r"\(\s*(\S+)\s+(\S+)", path_text)
            half = int(width) // 2
            if not half or len(points) < 2:
                continue
            x, y = None, None
            for index, (next_x, next_y) in enumerate(points):
                next_x = x if next_x == "*" else int(next_x)
                next_y = y if next_y == "*" else int(next_y)
                if index and y == next_y:
                    design["straps"].append((layer, min(x, next_x), y - half, max(x, next_x), y + half))
                elif index and x == next_x:
                    design["straps"].append((layer, x - half, min(y, next_y), x + half, max(y, next_y)))
                x, y = next_x, next_y

    begin = re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M)
    if begin:
        end = text.find("END COMPONENTS", begin.end())
        for name, master, x, y, orient in re.findall(
                r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                text[begin.end():end]):
            if master in macros and orient in ORIENTS:
                design["instances"].append((name, master, int(x), int(y), orient))
    return design


def orient_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_rect(rect, macro, x, y, orient, units):
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    corners = [orient_point(px + origin_x, py + origin_y, width, height, orient)
               for px, py in ((rect[0], rect[1]), (rect[2], rect[3]))]
    return (x + round(min(c[0] for c in corners) * units), y + round(min(c[1] for c in corners) * units),
            x + round(max(c[0] for c in corners) * units), y + round(max(c[1] for c in corners) * units))


# guides

def read_guides(path, layers):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the guide file {path}: {error.strerror}")
    name = None
    rects = None
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if rects is None:
                if fields == ["("]:
                    if name is None:
                        fail(f"{path}:{number}: ( before a net name")
                    rects = []
                elif len(fields) == 1 and name is None:
                    name = fields[0]
                else:
                    fail(f"{path}:{number}: expected ( after net {name}" if name else f"{path}:{number}: expected a net name")
            elif fields == [")"]:
                yield name, rects
                name = None
                rects = None
            elif len(fields) == 5:
                try:
                    x0, y0, x1, y1 = (int(field) for field in fields[:4])
                except ValueError:
                    fail(f"{path}:{number}: bad guide {line.strip()}")
                if fields[4] not in layers:
                    fail(f"{path}:{number}: layer {fields[4]} is not in the tech LEF")
                if x1 <= x0 or y1 <= y0:
                    fail(f"{path}:{number}: empty guide {line.strip()}")
                rects.append((x0, y0, x1, y1, fields[4]))
            else:
                fail(f"{path}:{number}: bad guide line in net {name}: {line.strip()}")
    if rects is not None or name is not None:
        fail(f"{path} ends inside net {name}, so it is truncated")


# picture

RAMP = [(0.0, (8, 16, 96)), (0.3, (0, 110, 210)), (0.55, (0, 175, 70)), (0.8, (245, 215, 0)), (1.0, (225, 20, 20))]
BLOCKED = (45, 45, 45)
DIE_LINE = (150, 150, 150)
MACRO_LINE = (255, 255, 255)
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "%": "101001010100101",
}


def ramp(load):
    load = max(0.0, min(load, 1.0))
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if load <= high:
            share = (load - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(width * height * 3)

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, x0), min(self.width, x1)
        if x1 <= x0:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(max(0, y0), min(self.height, y1)):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(run)] = run

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        self.fill(x0, y0, x1, y0 + thickness, colour)
        self.fill(x0, y1 - thickness, x1, y1, colour)
        self.fill(x0, y0, x0 + thickness, y1, colour)
        self.fill(x1 - thickness, y0, x1, y1, colour)

    def text(self, x, y, string, colour, size=2):
        for character in string:
            for index, bit in enumerate(GLYPHS[character]):
                if bit == "1":
                    left = x + index % 3 * size
                    top = y + index // 3 * size
                    self.fill(left, top, left + size, top + size, colour)
            x += 4 * size

    def write_png(self, path):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Congestion map of a global route from its guide file.")
    parser.add_argument("guide")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("png")
    parser.add_argument("--layers", required=True)
    parser.add_argument("--adjustment", type=float, default=0.0)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    options = parser.parse_args()
    if not 0.0 <= options.adjustment < 1.0:
        fail(f"--adjustment {options.adjustment} is outside 0 to 1")
    if not os.path.isfile(options.guide) or os.path.getsize(options.guide) == 0:
        fail(f"the guide file {options.guide} is missing or empty")

    layers = {}
    macros = {}
    read_lef(options.tech_lef, layers, {})
    for path in options.lef:
        read_lef(path, {}, macros)
    for name, macro in macros.items():
        if macro["size"] is None:
            fail(f"macro {name} in {macro['lef']} has no SIZE")
    names = layer_range(options.layers, layers)
    slot = {name: index for index, name in enumerate(names)}
    design = read_def(options.def_file, macros)
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    # gcell size, the commonest guide width
    widths = collections.Counter()
    nets = 0
    for _, rects in read_guides(options.guide, layers):
        nets += 1
        for x0, y0, x1, y1, _ in rects:
            widths[min(x1 - x0, y1 - y0)] += 1
    if nets == 0 or not widths:
        fail(f"{options.guide} holds no guides")
    size = widths.most_common(1)[0][0]
    columns = max(1, (die_x1 - die_x0) // size)
    rows = max(1, (die_y1 - die_y0) // size)
    cells = columns * rows

    def column(x):
        return min(max((x - die_x0) // size, 0), columns - 1)

    def row(y):
        return min(max((y - die_y0) // size, 0), rows - 1)

    # demand
    # A guide that fills a single gcell is a via or a pin access and takes no
    # track along the layer, so only guides of two gcells or more are counted.
    demand = [0] * (len(names) * cells)
    for _, rects in read_guides(options.guide, layers):
        keys = set()
        for x0, y0, x1, y1, layer in rects:
            if (x0 - die_x0) % size or (y0 - die_y0) % size:
                fail(f"guide {x0} {y0} {x1} {y1} {layer} is off the {size} dbu gcell grid")
            if layer not in slot:
                continue
            first_column, last_column = column(x0), column(x1 - 1)
            first_row, last_row = row(y0), row(y1 - 1)
            if first_column == last_column and first_row == last_row:
                continue
            base = slot[layer] * cells
            for j in range(first_row, last_row + 1):
                keys.update(range(base + j * columns + first_column, base + j * columns + last_column + 1))
        for key in keys:
            demand[key] += 1

    # capacity
    row_edges = [die_y0 + j * size for j in range(rows)] + [die_y1]
    column_edges = [die_x0 + i * size for i in range(columns)] + [die_x1]
    capacity = [0.0] * (len(names) * cells)
    track_source = {}
    for index, name in enumerate(names):
        horizontal = layers[name]["direction"] == "HORIZONTAL"
        edges = row_edges if horizontal else column_edges
        coordinates = sorted(design["tracks"].get((name, "Y" if horizontal else "X"), ()))
        if coordinates:
            per_band = [bisect.bisect_left(coordinates, edges[k + 1]) - bisect.bisect_left(coordinates, edges[k])
                        for k in range(len(edges) - 1)]
            track_source[name] = "DEF"
        elif layers[name]["pitch"]:
            pitch = layers[name]["pitch"][1 if horizontal else 0] * design["units"]
            per_band = [(edges[k + 1] - edges[k]) / pitch for k in range(len(edges) - 1)]
            track_source[name] = "LEF"
        else:
            fail(f"layer {name} has no TRACKS in {options.def_file} and no PITCH in the tech LEF")
        base = index * cells
        for j in range(rows):
            for i in range(columns):
                capacity[base + j * columns + i] = per_band[j if horizontal else i] * (1.0 - options.adjustment)

    # blockages
    # Every macro OBS rectangle and power strap takes its share of area from
    # the gcells it covers. Shapes that overlap can take more than a gcell
    # holds, so the share is capped.
    blocked = [0.0] * (len(names) * cells)

    def block(layer, x0, y0, x1, y1):
        x0, y0, x1, y1 = max(x0, die_x0), max(y0, die_y0), min(x1, die_x1), min(y1, die_y1)
        if layer not in slot or x1 <= x0 or y1 <= y0:
            return
        base = slot[layer] * cells
        for j in range(row(y0), row(y1 - 1) + 1):
            overlap_y = min(y1, row_edges[j + 1]) - max(y0, row_edges[j])
            for i in range(column(x0), column(x1 - 1) + 1):
                overlap_x = min(x1, column_edges[i + 1]) - max(x0, column_edges[i])
                area = (row_edges[j + 1] - row_edges[j]) * (column_edges[i + 1] - column_edges[i])
                key = base + j * columns + i
                blocked[key] = min(1.0, blocked[key] + overlap_x * overlap_y / area)

    macro_boxes = []
    placed = collections.Counter()
    for _, master, x, y, orient in design["instances"]:
        macro = macros[master]
        width, height = macro["size"]
        origin_x, origin_y = macro["origin"]
        macro_boxes.append(placed_rect((-origin_x, -origin_y, width - origin_x, height - origin_y),
                                       macro, x, y, orient, design["units"]))
        placed[master] += 1
        for layer, rects in macro["obs"].items():
            for rect in rects:
                block(layer, *placed_rect(rect, macro, x, y, orient, design["units"]))
    for strap in design["straps"]:
        block(*strap)
    for key in range(len(capacity)):
        capacity[key] *= 1.0 - blocked[key]

    # loads
    load = [None] * cells
    worst_layer = [None] * cells
    total_demand = [0] * cells
    total_capacity = [0.0] * cells
    for cell in range(cells):
        total_demand[cell] = sum(demand[index * cells + cell] for index in range(len(names)))
        total_capacity[cell] = sum(capacity[index * cells + cell] for index in range(len(names)))
        if total_capacity[cell] > 0.0:
            load[cell] = total_demand[cell] / total_capacity[cell]
        elif total_demand[cell]:
            load[cell] = float("inf")
        layer_loads = [(demand[index * cells + cell] / capacity[index * cells + cell], names[index])
                       for index in range(len(names)) if capacity[index * cells + cell] > 0.0]
        if layer_loads:
            worst_layer[cell] = max(layer_loads)

    # tightest window of 4 x 4 gcells, near the size of the router's own
    span = min(4, columns, rows)
    sums = {}
    for name, values in (("demand", total_demand), ("capacity", total_capacity)):
        table = [[0.0] * (columns + 1) for _ in range(rows + 1)]
        for j in range(rows):
            running = 0.0
            for i in range(columns):
                running += values[j * columns + i]
                table[j + 1][i + 1] = table[j][i + 1] + running
        sums[name] = table

    def window_sum(table, i, j):
        return table[j + span][i + span] - table[j][i + span] - table[j + span][i] + table[j][i]

    tightest = None
    for j in range(rows - span + 1):
        for i in range(columns - span + 1):
            window_capacity = window_sum(sums["capacity"], i, j)
            if window_capacity > 0.0:
                window_load = window_sum(sums["demand"], i, j) / window_capacity
                if tightest is None or window_load > tightest[0]:
                    tightest = (window_load, i, j)

    # summary
    print(f"congestion: {os.path.basename(options.guide)}, {nets} nets, gcell {size / design['units']:g} um, "
          f"{columns} x {rows} gcells")
    print(f"congestion: layers {options.layers}, adjustment {options.adjustment:g}, "
          f"tracks from {', '.join(f'{name} {source}' for name, source in track_source.items())}")
    print("congestion: macros " + (", ".join(f"{master} x{count}" for master, count in sorted(placed.items())) or "none")
          + f", {sum(1 for strap in design['straps'] if strap[0] in slot)} power wires on {options.layers}")
    for index, name in enumerate(names):
        layer_demand = sum(demand[index * cells:(index + 1) * cells])
        layer_capacity = sum(capacity[index * cells:(index + 1) * cells])
        usage = 100.0 * layer_demand / layer_capacity if layer_capacity else 0.0
        print(f"congestion: {name} {layers[name]['direction'].lower()}, demand {layer_demand}, "
              f"capacity {layer_capacity:.0f}, usage {usage:.1f}%")
    stranded = sum(1 for value in load if value == float("inf"))
    if stranded:
        print(f"congestion: {stranded} gcells hold guides but no tracks on {options.layers}")
    above_80 = sum(1 for value in load if value is not None and value > 0.8)
    above_100 = sum(1 for value in load if value is not None and value > 1.0)
    finite = [cell for cell in range(cells) if load[cell] is not None and load[cell] != float("inf")]
    worst = max(finite, key=lambda cell: load[cell]) if finite else None
    line = (f"congestion: load above 80% in {above_80} gcells ({100.0 * above_80 / cells:.2f}%), "
            f"above 100% in {above_100} ({100.0 * above_100 / cells:.2f}%)")
    if worst is not None:
        i, j = worst % columns, worst // columns
        centre_x = (column_edges[i] + column_edges[i + 1]) / 2 / design["units"]
        centre_y = (row_edges[j] + row_edges[j + 1]) / 2 / design["units"]
        line += f", worst {100.0 * load[worst]:.0f}% at ({centre_x:.1f}, {centre_y:.1f}) um"
        if worst_layer[worst]:
            line += f" on {worst_layer[worst][1]} ({100.0 * worst_layer[worst][0]:.0f}%)"
    print(line)
    if tightest:
        window_load, i, j = tightest
        units = design["units"]
        print(f"congestion: tightest {span} x {span} gcells ({column_edges[i] / units:.1f}, {row_edges[j] / units:.1f}) "
              f"({column_edges[i + span] / units:.1f}, {row_edges[j + span] / units:.1f}) um at {100.0 * window_load:.0f}%")

    # drawing
    scale = max(1, round(1000 / columns))
    margin = 12
    map_width, map_height = columns * scale, rows * scale
    bar_top = margin + map_height + 14
    picture = Picture(map_width + 2 * margin, bar_top + 12 + 8 + 10 + margin)
    for cell in range(cells):
        i, j = cell % columns, cell // columns
        colour = BLOCKED if load[cell] is None else ramp(load[cell])
        left, top = margin + i * scale, margin + (rows - 1 - j) * scale
        picture.fill(left, top, left + scale, top + scale, colour)

    def to_pixel(x, y):
        return (margin + round((x - die_x0) / size * scale), margin + map_height - round((y - die_y0) / size * scale))

    for x0, y0, x1, y1 in macro_boxes:
        left, bottom = to_pixel(x0, y0)
        right, top = to_pixel(x1, y1)
        picture.frame(left, top, right, bottom, MACRO_LINE, 2 if scale > 2 else 1)
    picture.frame(margin - 2, margin - 2, margin + map_width + 2, margin + map_height + 2, DIE_LINE, 2)

    bar_width = min(400, map_width)
    for offset in range(bar_width):
        share = offset / (bar_width - 1)
        picture.fill(margin + offset, bar_top, margin + offset + 1, bar_top + 12, ramp(share))
    for share in (0.0, 0.5, 0.8, 1.0):
        label = f"{round(share * 100)}%"
        x = margin + round(share * (bar_width - 1))
        picture.fill(x, bar_top + 12, x + 1, bar_top + 16, DIE_LINE)
        picture.text(min(x, margin + bar_width - len(label) * 8), bar_top + 18, label, DIE_LINE)

    try:
        picture.write_png(options.png)
    except OSError as error:
        fail(f"cannot write {options.png}: {error.strerror}")
    print(f"congestion: wrote {options.png}, {picture.width} x {picture.height} px")


if __name__ == "__main__":
    main()
