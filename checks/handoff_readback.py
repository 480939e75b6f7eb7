# usage: make check-handoff, or python3 checks/handoff_readback.py HANDOFF_DIR LAYER_MAP.lyt [REFERENCE_HANDOFF_DIR]

import hashlib
import os
import re
import sys

import klayout.db as db

handoff_dir, tech_file = sys.argv[1:3]
reference_dir = sys.argv[3] if len(sys.argv) > 3 else None
passed = 0
failed = 0


def rule(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {name}: {detail}")
    else:
        failed += 1
        print(f"FAIL {name}: {detail}")


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def first_few(names):
    names = sorted(names)
    return f" ({', '.join(str(name) for name in names[:5])})" if names else ""


# layer numbers as the kit's KLayout technology maps them
with open(tech_file) as tech:
    layer_map = dict(
        (name, (int(layer), int(datatype)))
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", tech.read())
    )
metals = [f"M{index}" for index in range(1, 10)]
missing_layers = [name for name in ["DIEAREA"] + metals + [f"{m}.PIN" for m in metals] + [f"{m}.LABEL" for m in metals]
                  if name not in layer_map]
if missing_layers:
    rule("layer_map", False, f"{tech_file} maps no {' '.join(missing_layers)}")
    finish()


def read_lef(path):
    """Outline, pins and blockages of the one macro of an abstract."""
    with open(path) as lef:
        tokens = re.findall(r";|[^\s;]+", re.sub(r"#.*", "", lef.read()))
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": {}}
    position = 0
    pin = None
    layer = None
    section = None
    while position < len(tokens):
        word = tokens[position]
        if word == "MACRO":
            macro["name"] = tokens[position + 1]
            section = "macro"
        elif section and word == "SIZE":
            macro["size"] = (float(tokens[position + 1]), float(tokens[position + 3]))
        elif section and word == "ORIGIN":
            macro["origin"] = (float(tokens[position + 1]), float(tokens[position + 2]))
        elif section == "macro" and word == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][tokens[position + 1]] = pin
            section = "pin"
        elif section == "pin" and word == "DIRECTION":
            pin["direction"] = tokens[position + 1]
        elif section == "pin" and word == "USE":
            pin["use"] = tokens[position + 1]
        elif section == "macro" and word == "OBS":
            section = "obs"
        elif section in ("pin", "obs") and word == "LAYER":
            layer = tokens[position + 1]
        elif section in ("pin", "obs") and word == "RECT":
            box = tuple(float(value) for value in tokens[position + 1:position + 5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                macro["obs"].setdefault(layer, []).append(box)
        elif word == "END":
            name = tokens[position + 1] if position + 1 < len(tokens) else ""
            if section == "pin" and name in macro["pins"]:
                section = "macro"
            elif section == "obs":
                section = "macro"
            elif section == "macro" and name == macro["name"]:
                section = None
        position += 1
    return macro


def to_dbu(box, dbu):
    return db.Box(*(round(value / dbu) for value in box))


def shape_box(shape):
    if shape.is_box():
        return shape.box
    if shape.is_polygon() or shape.is_path():
        polygon = shape.polygon
        if polygon.is_box():
            return polygon.bbox()
    return None


def layout_against_abstract(level, gds_path, lef_path):
    """The GDS and the LEF of one level agree on the outline and the pins."""
    for path in (gds_path, lef_path):
        if not os.path.isfile(path):
            rule(f"{level}.inputs", False, f"{path} is missing")
            return None
    macro = read_lef(lef_path)
    layout = db.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    tops = layout.top_cells()
    rule(f"{level}.top_cell", len(tops) == 1 and tops[0].name == macro["name"] == level,
         f"GDS top cells {[cell.name for cell in tops]}, LEF macro {macro['name']}")
    if len(tops) != 1 or macro["size"] is None:
        return None
    top = tops[0]

    # outline
    width, height = macro["size"]
    x0, y0 = macro["origin"]
    outline = to_dbu((-x0, -y0, width - x0, height - y0), dbu)
    die = layout.layer(*layer_map["DIEAREA"])
    die_boxes = [shape_box(shape) for shape in top.shapes(die).each()]
    rule(f"{level}.outline", die_boxes == [outline] and top.bbox().inside(outline),
         f"LEF {width} x {height} um, GDS die area {[str(box) for box in die_boxes]} "
         f"and extent {top.bbox()} in units of {dbu} um")

    # pins
    # Every LEF pin rectangle is a pin shape in the GDS and the other way
    # round, and every label names a LEF pin and stands on one of its shapes.
    lef_shapes = {}
    for name, pin in macro["pins"].items():
        for layer, box in pin["shapes"]:
            lef_shapes.setdefault(layer, set()).add(to_dbu(box, dbu))
    mismatched = []
    unlabelled = set(macro["pins"])
    stray_labels = []
    total = 0
    for metal in metals:
        gds_shapes = set()
        odd = 0
        for shape in top.shapes(layout.layer(*layer_map[f"{metal}.PIN"])).each():
            box = shape_box(shape)
            if box is None:
                odd += 1
            else:
                gds_shapes.add(box)
        expected = lef_shapes.get(metal, set())
        total += len(expected)
        if gds_shapes != expected or odd:
            mismatched.append(f"{metal}: LEF {len(expected)}, GDS {len(gds_shapes)} and {odd} not rectangles, "
                              f"{len(expected - gds_shapes)} LEF shapes not in the GDS")
        for shape in top.shapes(layout.layer(*layer_map[f"{metal}.LABEL"])).each():
            if not shape.is_text():
                continue
            text = shape.text
            pin = macro["pins"].get(text.string)
            point = db.Point(text.x, text.y)
            if pin and any(layer == metal and to_dbu(box, dbu).contains(point) for layer, box in pin["shapes"]):
                unlabelled.discard(text.string)
            else:
                stray_labels.append(f"{text.string} on {metal}")
    rule(f"{level}.pin_shapes", not mismatched,
         f"{total} pin rectangles of {len(macro['pins'])} LEF pins" + (f", {'; '.join(mismatched)}" if mismatched else ""))
    rule(f"{level}.pin_labels", not unlabelled and not stray_labels,
         f"{len(unlabelled)} LEF pins without a GDS label{first_few(unlabelled)}, "
         f"{len(stray_labels)} labels on no LEF pin of that name{first_few(stray_labels)}")
    return layout, macro


def abstract_against_reference(level, lef_path, reference_path):
    """The LEF of one level has the outline and the pins of the reference release."""
    for path in (lef_path, reference_path):
        if not os.path.isfile(path):
            rule(f"{level}.reference_abstract", False, f"{path} is missing")
            return
    macro = read_lef(lef_path)
    reference = read_lef(reference_path)
    differences = [f"{key} {macro[key]} for {reference[key]}" for key in ("name", "size", "origin")
                   if macro[key] != reference[key]]
    added = set(macro["pins"]) - set(reference["pins"])
    removed = set(reference["pins"]) - set(macro["pins"])
    turned = []
    moved = []
    for name in sorted(set(macro["pins"]) & set(reference["pins"])):
        pin = macro["pins"][name]
        old = reference["pins"][name]
        if (pin["direction"], pin["use"]) != (old["direction"], old["use"]):
            turned.append(f"{name} {pin['direction']} {pin['use']} for {old['direction']} {old['use']}")
        if sorted(pin["shapes"]) != sorted(old["shapes"]):
            moved.append(name)
    if added:
        differences.append(f"{len(added)} pins added{first_few(added)}")
    if removed:
        differences.append(f"{len(removed)} pins removed{first_few(removed)}")
    if turned:
        differences.append(f"{len(turned)} directions or uses changed{first_few(turned)}")
    if moved:
        differences.append(f"{len(moved)} pins with other layers or rectangles{first_few(moved)}")
    shapes = sum(len(pin["shapes"]) for pin in macro["pins"].values())
    width, height = macro["size"] or (0, 0)
    rule(f"{level}.reference_abstract", not differences and macro["size"] is not None,
         f"SIZE {width} BY {height}, {len(macro['pins'])} pins and {shapes} pin rectangles against {reference_path}"
         + (f": {'; '.join(differences)}" if differences else ", the same"))


# manifest
# Every file that the manifest lists has its size and digest, and the folder
# holds no other.
manifest_path = f"{handoff_dir}/manifest.tsv"
if os.path.isfile(manifest_path):
    with open(manifest_path) as manifest:
        rows = [line.rstrip("\n").split("\t") for line in manifest][1:]
    differing = []
    for path, size, digest in rows:
        full = f"{handoff_dir}/{path}"
        if not os.path.isfile(full) or os.path.getsize(full) != int(size):
            differing.append(path)
            continue
        sha = hashlib.sha256()
        with open(full, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            differing.append(path)
    found = {os.path.relpath(os.path.join(folder, name), handoff_dir)
             for folder, _, names in os.walk(handoff_dir) for name in names}
    unlisted = found - {row[0] for row in rows} - {"manifest.tsv"}
    rule("manifest", rows and not differing and not unlisted,
         f"{len(rows)} files listed, {len(differing)} differ from their entry{first_few(differing)}, "
         f"{len(unlisted)} not listed{first_few(unlisted)}")
else:
    rule("manifest", False, f"{manifest_path} is missing")

# view
view = layout_against_abstract("ccp_view", f"{handoff_dir}/ccp_view/ccp_view.gds", f"{handoff_dir}/ccp_view/ccp_view.lef")

# Each level's LEF must keep the outline and pins of the reference release.
if reference_dir:
    for level in ("ccp_view", "ccp_top"):
        abstract_against_reference(level, f"{handoff_dir}/{level}/{level}.lef", f"{reference_dir}/{level}/{level}.lef")

# top
top_result = layout_against_abstract("ccp_top", f"{handoff_dir}/ccp_top/ccp_top.gds", f"{handoff_dir}/ccp_top/ccp_top.lef")
if top_result:
    layout, macro = top_result

    # Every layer up to M8 is blocked over the whole block, and M9 holds the
    # supply pins alone.
    width, height = macro["size"]
    unblocked = [metal for metal in metals[:8]
                 if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height
                            for box in macro["obs"].get(metal, []))]
    rule("ccp_top.blockages", not unblocked and "M9" not in macro["obs"],
         f"LEF blockages over the outline on {', '.join(m for m in metals if m in macro['obs'])}"
         + (f", none on {' '.join(unblocked)}" if unblocked else ""))
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = {layer for pin in supplies.values() for layer, box in pin["shapes"]}
    rule("ccp_top.supply_pins", sorted(pin["use"] for pin in supplies.values()) == ["GROUND", "POWER"]
         and supply_layers == {"M9"},
         f"supply pins {' '.join(sorted(supplies))} on {' '.join(sorted(supply_layers))}")
    signal_layers = {layer for pin in macro["pins"].values() if pin["use"] == "SIGNAL" for layer, box in pin["shapes"]}
    rule("ccp_top.signal_pins", signal_layers and signal_layers <= set(metals[:7]),
         f"signal pins on {' '.join(sorted(signal_layers))}")

    # The top's GDS holds the view's own layout, placed once for each view
    # instance of the routed netlist.
    netlist_path = f"{handoff_dir}/ccp_top/ccp_top.v"
    instances = []
    if os.path.isfile(netlist_path):
        with open(netlist_path) as netlist:
            instances = re.findall(r"^\s*ccp_view\s+(\S+)\s*\(", netlist.read(), re.MULTILINE)
    placed = [inst for inst in layout.top_cell().each_inst() if inst.cell.name == "ccp_view"]
    rule("ccp_top.view_instances", len(instances) > 0 and len(placed) == len(instances),
         f"{len(placed)} placements of ccp_view in the GDS, {len(instances)} instances in {netlist_path}")
    abstracts = [cell.name for cell in layout.each_cell() if cell.name.endswith("_abstract")]
    if view and layout.cell("ccp_view") is not None:
        view_layout = view[0]
        merged = layout.cell("ccp_view")
        source = view_layout.top_cell()
        counts = {}
        for which, lay, cell in (("top", layout, merged), ("view", view_layout, source)):
            for index in lay.layer_indexes():
                info = lay.get_info(index)
                count = cell.shapes(index).size()
                if count:
                    counts.setdefault((info.layer, info.datatype), {})[which] = count
        differing = [f"{layer}/{datatype}" for (layer, datatype), pair in counts.items()
                     if pair.get("top") != pair.get("view")]
        same_tree = merged.child_instances() == source.child_instances() and merged.bbox() == source.bbox()
        rule("ccp_top.view_layout", not differing and same_tree and not abstracts,
             f"ccp_view in the top's GDS: {merged.child_instances()} instances and "
             f"{sum(pair.get('top', 0) for pair in counts.values())} shapes, in ccp_view.gds "
             f"{source.child_instances()} and {sum(pair.get('view', 0) for pair in counts.values())}"
             + (f", layers differing {' '.join(differing)}" if differing else "")
             + (f", abstract cells {' '.join(abstracts)}" if abstracts else ""))
    else:
        rule("ccp_top.view_layout", False, "no ccp_view cell in the top's GDS, or no view GDS to compare")

finish()
