#!/usr/bin/env python3
"""Static IR drop and supply current density of a sign-off run, at 1.25 times its current."""

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SCALE = 1.25
DROP_LIMIT_PCT = 2.0
DENSITY_SHARE = 0.70
TOLERANCE_UM = 0.001
BIN_UM = 20.0


class Unread(Exception):
    pass


def kit_lef(name):
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef" / name


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unread(f"{where}: '{text}' is not a number")


# Technology LEF
# Limits are DCCURRENTDENSITY AVERAGE in mA per um of width on routing layers, and in mA
# per cut on cut layers. Read per square um, a Via1 cut of 0.19 um would be held to
# 14 uA, so we take the value per cut, as the sign-off command's closing notes do.
def read_technology(path):
    layers = []
    current = None
    other = None
    for count, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        where = f"{path}:{count}"
        if other is not None:
            if line == f"END {other}":
                other = None
            continue
        if current is None:
            match = re.fullmatch(r"LAYER\s+(\S+)", line)
            block = re.match(r"(NONDEFAULTRULE|VIARULE|VIA|SITE|MACRO)\s+(\S+)", line, re.I)
            if block:
                other = block[2]
            elif match:
                current = {"name": match[1], "type": None, "pitch": None, "limit": None}
            elif re.match(r"CURRENT\s+", line) and not re.match(r"CURRENT\s+MILLIAMPS\b", line):
                raise Unread(f"{where}: a current unit other than mA")
            continue
        if line == f"END {current['name']}":
            layers.append(current)
            current = None
        elif match := re.fullmatch(r"TYPE\s+(\S+)\s*;", line):
            current["type"] = match[1]
        elif match := re.fullmatch(r"PITCH\s+(\S+)(\s+\S+)?\s*;", line):
            current["pitch"] = number(match[1], where)
        elif line.startswith("DCCURRENTDENSITY"):
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+(\S+)\s*;", line)
            if not match:
                raise Unread(f"{where}: only the form 'DCCURRENTDENSITY AVERAGE value ;' is read")
            current["limit"] = number(match[1], where)
    if current is not None:
        raise Unread(f"{path}: LAYER {current['name']} has no END")
    if not layers:
        raise Unread(f"{path}: no LAYER")
    return layers


# LEF masters: class, size and the shapes of each pin
def read_masters(paths):
    masters = {}
    for path in paths:
        master = pin = layer = None
        for count, raw in enumerate(read_text(path).splitlines(), 1):
            line = raw.split("#", 1)[0].strip()
            where = f"{path}:{count}"
            if master is None:
                if match := re.fullmatch(r"MACRO\s+(\S+)", line):
                    master = {"name": match[1], "class": "", "size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
                continue
            if line == f"END {master['name']}":
                masters[master["name"]] = master
                master = pin = None
            elif pin is None:
                if match := re.fullmatch(r"CLASS\s+(.+?)\s*;", line):
                    master["class"] = match[1]
                elif match := re.fullmatch(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line):
                    master["size"] = (number(match[1], where), number(match[2], where))
                elif match := re.fullmatch(r"ORIGIN\s+(\S+)\s+(\S+)\s*;", line):
                    master["origin"] = (number(match[1], where), number(match[2], where))
                elif match := re.fullmatch(r"PIN\s+(\S+)", line):
                    pin = match[1]
                    master["pins"][pin] = []
            elif line == f"END {pin}":
                pin = layer = None
            elif match := re.fullmatch(r"LAYER\s+(\S+)\s*;", line):
                layer = match[1]
            elif line.startswith("RECT"):
                values = line.rstrip(";").split()[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise Unread(f"{where}: a pin RECT that is not read")
                master["pins"][pin].append((layer, *(number(value, where) for value in values)))
            elif line.startswith(("POLYGON", "VIA ")):
                raise Unread(f"{where}: a pin {line.split()[0]} is not read")
    return masters


def orient_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


# DEF: units, vias, components, supply pins and special wiring
def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in re.split(r"\s;\s", match[1] + " ") if statement.strip()]


def read_def(path, technology_vias):
    text = read_text(path)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise Unread(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(match[1])

    # Vias as shapes on their routing layers and their cut array
    vias = dict(technology_vias)
    for tokens in def_statements(text, "VIAS"):
        name, options = tokens[1], " ".join(tokens[2:])
        if "+ VIARULE" in options:
            values = {}
            for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
                found = re.search(rf"\+ {key}((\s+\S+){{{count}}})", options)
                if not found:
                    if key == "ROWCOL":
                        values[key] = ["1", "1"]
                        continue
                    raise Unread(f"{path}: via {name} has no {key}")
                values[key] = found[1].split()
            if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", options):
                raise Unread(f"{path}: via {name} has an ORIGIN, OFFSET or PATTERN, which is not read")
            cut_x, cut_y = (float(value) / units for value in values["CUTSIZE"])
            space_x, space_y = (float(value) / units for value in values["CUTSPACING"])
            rows, columns = (int(value) for value in values["ROWCOL"])
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom_x, bottom_y, top_x, top_y = (float(value) / units for value in values["ENCLOSURE"])
            bottom, cut, top = values["LAYERS"]
            vias[name] = {
                "cut": cut, "cuts": rows * columns, "array": (-half_x, -half_y, half_x, half_y),
                "shapes": [(bottom, -half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
                           (top, -half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)],
            }
        else:
            shapes = [(layer, *(float(value) / units for value in box))
                      for layer, *box in re.findall(r"\+ RECT\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", options)]
            if not shapes or "POLYGON" in options:
                raise Unread(f"{path}: via {name} is not read")
            vias[name] = via_from_shapes(shapes)

    components = {}
    for tokens in def_statements(text, "COMPONENTS"):
        if tokens[0] != "-":
            raise Unread(f"{path}: a component that is not read: {' '.join(tokens[:6])}")
        line = " ".join(tokens)
        placed = re.search(r"\+ (PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", line)
        components[tokens[1].replace("\\", "")] = {
            "master": tokens[2],
            "place": (float(placed[2]) / units, float(placed[3]) / units, placed[4]) if placed else None,
        }

    pins = defaultdict(list)
    for tokens in def_statements(text, "PINS"):
        line = " ".join(tokens)
        net = re.search(r"\+ NET\s+(\S+)", line)
        if not net or "+ SPECIAL" not in line:
            continue
        for port in re.split(r"\+ PORT", line):
            for layer, x0, y0, x1, y1, status, x, y, orient in re.findall(
                    r"\+ LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+"
                    r"\+ (PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", port):
                if orient != "N":
                    raise Unread(f"{path}: pin of {net[1]} in orientation {orient}, which is not read")
                pins[net[1]].append((layer, *((float(a) + float(b)) / units for a, b in ((x0, x), (y0, y), (x1, x), (y1, y)))))

    # Special nets stay as text until a net is asked for
    nets = {tokens[1]: tokens for tokens in def_statements(text, "SPECIALNETS")}
    return units, vias, components, pins, nets


def via_from_shapes(shapes):
    cut = [shape for shape in shapes if shape[0].startswith(("Via", "TopVia", "Cont"))]
    box = (min(shape[1] for shape in cut), min(shape[2] for shape in cut),
           max(shape[3] for shape in cut), max(shape[4] for shape in cut)) if cut else None
    return {"cut": cut[0][0] if cut else None, "cuts": len(cut), "array": box,
            "shapes": [shape for shape in shapes if shape not in cut]}


def read_technology_vias(path):
    vias = {}
    name = layer = None
    shapes = []
    for count, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if name is None:
            if match := re.fullmatch(r"VIA\s+(\S+)(\s+DEFAULT)?", line, re.I):
                name, layer, shapes = match[1], None, []
            continue
        if line == f"END {name}":
            vias[name] = via_from_shapes(shapes)
            name = None
        elif match := re.fullmatch(r"LAYER\s+(\S+)\s*;", line):
            layer = match[1]
        elif line.startswith("RECT"):
            values = line.rstrip(";").split()[1:]
            shapes.append((layer, *(number(value, f"{path}:{count}") for value in values[-4:])))
    return vias


def read_special_net(tokens, units, vias, path):
    net = {"name": tokens[1], "use": None, "connections": [], "wires": [], "vias": []}
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        net["connections"].append((tokens[position + 1], tokens[position + 2]))
        position += 4
    layer = None
    width = 0.0
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token in ("+", "NEW"):
            keyword = tokens[position + 1] if token == "+" else "NEW"
            if keyword in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                start = position + (1 if token == "NEW" else 2)
                if keyword == "SHIELD":
                    start += 1
                layer, width, last = tokens[start], float(tokens[start + 1]) / units, None
                position = start + 2
                continue
            if keyword == "USE":
                net["use"] = tokens[position + 2]
                position += 3
                continue
            if keyword in ("SHAPE", "STYLE", "MASK", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                position += 3
                continue
            if keyword == "RECT":
                rect_layer = tokens[position + 2]
                values = [value for value in tokens[position + 3:position + 9] if value not in "()"]
                net["wires"].append((rect_layer, *(float(value) / units for value in values)))
                position += 9
                continue
            raise Unread(f"{path}: special net {net['name']}: '+ {keyword}' is not read")
        if token == "(":
            end = tokens.index(")", position)
            values = tokens[position + 1:end]
            x = last[0] if values[0] == "*" else float(values[0]) / units
            y = last[1] if values[1] == "*" else float(values[1]) / units
            if last is not None and layer is not None and width > 0:
                half = width / 2
                net["wires"].append((layer, min(last[0], x) - half, min(last[1], y) - half,
                                     max(last[0], x) + half, max(last[1], y) + half))
            last = (x, y)
            position = end + 1
            continue
        if token in vias:
            if last is None:
                raise Unread(f"{path}: special net {net['name']}: via {token} without a point")
            if position + 1 < len(tokens) and tokens[position + 1] == "DO":
                raise Unread(f"{path}: special net {net['name']}: via arrays (DO) are not read")
            net["vias"].append((token, *last))
            position += 1
            continue
        raise Unread(f"{path}: special net {net['name']}: '{token}' is not read")
    return net


# Shapes of a net by layer, binned for lookup
class Shapes:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, x0, y0, x1, y1):
        shape = (x0, y0, x1, y1)
        for i in range(math.floor(x0 / BIN_UM), math.floor(x1 / BIN_UM) + 1):
            for j in range(math.floor(y0 / BIN_UM), math.floor(y1 / BIN_UM) + 1):
                self.bins[layer, i, j].append(shape)

    def around(self, layer, x, y):
        return self.bins.get((layer, math.floor(x / BIN_UM), math.floor(y / BIN_UM)), ())


def inside(shape, x, y):
    return shape[0] - TOLERANCE_UM <= x <= shape[2] + TOLERANCE_UM and shape[1] - TOLERANCE_UM <= y <= shape[3] + TOLERANCE_UM


def net_shapes(net, units, vias, components, masters, pins):
    shapes = Shapes()
    for wire in net["wires"]:
        shapes.add(*wire)
    arrays = defaultdict(list)
    for name, x, y in net["vias"]:
        via = vias[name]
        for layer, x0, y0, x1, y1 in via["shapes"]:
            shapes.add(layer, x0 + x, y0 + y, x1 + x, y1 + y)
        if via["array"] is not None:
            x0, y0, x1, y1 = via["array"]
            box = [min(shape[i] for shape in via["shapes"]) for i in (1, 2)] + [max(shape[i] for shape in via["shapes"]) for i in (3, 4)]
            arrays[via["cut"]].append((x0 + x, y0 + y, x1 + x, y1 + y, via["cuts"], max(box[2] - box[0], box[3] - box[1])))
    for shape in pins.get(net["name"], []):
        shapes.add(*shape)

    # Pin shapes of every instance on the net, since the solver's nodes lie on them too
    named = defaultdict(set)
    for component, pin in net["connections"]:
        named[component.replace("\\", "")].add(pin)
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            raise Unread(f"no LEF gives the master {component['master']} of {name}")
        if component["place"] is None:
            continue
        wanted = named.get(name, set()) | named.get("*", set())
        x, y, orient = component["place"]
        width, height = master["size"]
        for pin in wanted & master["pins"].keys():
            for layer, x0, y0, x1, y1 in master["pins"][pin]:
                ax, ay = orient_point(x0 + master["origin"][0], y0 + master["origin"][1], width, height, orient)
                bx, by = orient_point(x1 + master["origin"][0], y1 + master["origin"][1], width, height, orient)
                shapes.add(layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)
    return shapes, arrays


# Width across a segment
# The shapes that hold both of its ends overlap across it, so their joint extent is its
# width. Where the solver has moved an end off the metal, we take the narrowest shape
# under its middle instead.
def segment_width(shapes, layer, x0, y0, x1, y1):
    across = 1 if abs(x1 - x0) >= abs(y1 - y0) else 0
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    nearby = shapes.around(layer, middle_x, middle_y)
    holding = [shape for shape in nearby if inside(shape, x0, y0) and inside(shape, x1, y1)]
    if holding:
        return max(shape[across + 2] for shape in holding) - min(shape[across] for shape in holding)
    under = [shape for shape in nearby if inside(shape, middle_x, middle_y)]
    if under:
        return min(shape[across + 2] - shape[across] for shape in under)
    return None


# Cuts behind one connection of the solver
# The solver gives each cut of a via wider than its node pitch (ten routing pitches, at
# most 10 um) a connection of its own, and a narrower via one connection for all its cuts.
# A connection that matches no via is taken as one cut, the least it can be.
def via_cuts(arrays, cut, points, node_pitch):
    for x, y in points:
        for x0, y0, x1, y1, cuts, size in arrays.get(cut, ()):
            if x0 - TOLERANCE_UM <= x <= x1 + TOLERANCE_UM and y0 - TOLERANCE_UM <= y <= y1 + TOLERANCE_UM:
                return cuts if size < node_pitch else 1
    return 1


def read_rows(path, header):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        first = next(reader, None)
        if first != header:
            raise Unread(f"{path}: the header is {first}, expected {header}")
        for count, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise Unread(f"{path}:{count}: {len(row)} fields, expected {len(header)}")
            yield count, row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="the ir folder of a sign-off run")
    parser.add_argument("--def", dest="layout", help="the run's DEF (default: ../layout/final.def beside the ir folder)")
    parser.add_argument("--report", help="the run's report.json (default: beside the ir folder)")
    parser.add_argument("--tech", default=str(kit_lef("sg13g2_tech.lef")), help="the technology LEF")
    parser.add_argument("--lef", action="append", help="LEF files of the masters (default: the kit's cells, pads and SRAMs)")
    arguments = parser.parse_args()

    ir = Path(arguments.ir)
    layout = Path(arguments.layout) if arguments.layout else ir.parent / "layout" / "final.def"
    lefs = arguments.lef or [str(kit_lef(name)) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")] + \
        sorted(str(path) for path in kit_lef("").glob("RM_IHPSG13_1P_*.lef"))
    results = []

    def result(name, ok, text):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")

    try:
        layers = read_technology(arguments.tech)
        by_name = {layer["name"]: layer for layer in layers}
        routing = [layer["name"] for layer in layers if layer["type"] == "ROUTING"]
        cut_between = {}
        for index, layer in enumerate(layers):
            if layer["type"] == "CUT" and 0 < index < len(layers) - 1:
                below, above = layers[index - 1]["name"], layers[index + 1]["name"]
                cut_between[below, above] = cut_between[above, below] = layer["name"]
        masters = read_masters([arguments.tech] + lefs)
        units, vias, components, pins, nets = read_def(layout, read_technology_vias(arguments.tech))
        # Drop files of an analysis that did not pass are not read
        report = Path(arguments.report) if arguments.report else ir.parent / "report.json"
        try:
            ir_check = json.loads(read_text(report)).get("checks", {}).get("ir")
        except (json.JSONDecodeError, AttributeError) as error:
            raise Unread(f"{report}: not a sign-off report ({error})")
        if not isinstance(ir_check, dict) or "status" not in ir_check:
            raise Unread(f"{report}: no ir check")
        if ir_check["status"] != "pass":
            raise Unread(f"{report}: the run's ir check ended '{ir_check['status']}', so its drop files are not read")

        stems = sorted(path.name[:-len(".current.csv")] for path in ir.glob("*.current.csv"))
        if not stems:
            raise Unread(f"{ir}: no NET.current.csv")

        for stem in stems:
            # Supply of the run
            script = ir / f"{stem}.tcl"
            net_name = re.search(r'^set ::so::net "([^"]+)"', read_text(script), re.M)
            volts = re.search(r'^set ::so::volts "([^"]+)"', read_text(script), re.M)
            if not net_name or not volts:
                raise Unread(f"{script}: no ::so::net or ::so::volts")
            supply = number(volts[1], str(script))
            if net_name[1] not in nets:
                raise Unread(f"{layout}: {net_name[1]} is no special net")
            net = read_special_net(nets[net_name[1]], units, vias, layout)
            if net["use"] not in ("POWER", "GROUND"):
                raise Unread(f"{layout}: {net_name[1]} is no supply net")
            ground = net["use"] == "GROUND"

            # Static drop at the pins of row cells and macros
            header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
            worst = None
            for count, row in read_rows(ir / f"{stem}.voltage.csv", header):
                instance = row[0].replace("\\", "")
                where = f"{stem}.voltage.csv:{count}"
                volt = number(row[5], where)
                component = components.get(instance)
                if component is None:
                    raise Unread(f"{where}: {instance} is not in {layout}")
                if component["master"] not in masters:
                    raise Unread(f"{where}: no LEF gives the master {component['master']} of {instance}")
                if not masters[component["master"]]["class"].startswith(("CORE", "BLOCK")):
                    continue
                drop = SCALE * (volt if ground else supply - volt)
                if worst is None or drop > worst[0]:
                    worst = (drop, instance, number(row[3], where), number(row[4], where))
            if worst is None:
                raise Unread(f"{stem}.voltage.csv: no pin of a row cell or macro")
            share = 100 * worst[0] / supply
            result(f"drop/{net['name']}", share <= DROP_LIMIT_PCT,
                   f"{share:.3f}% of {supply:g} V at {SCALE:g} times the run's current (at most {DROP_LIMIT_PCT:g}), "
                   f"{1e3 * worst[0]:.2f} mV at {worst[1]} ({worst[2]:g}, {worst[3]:g}); supply from {script.name}")

            # Current density of every segment and via
            shapes, arrays = net_shapes(net, units, vias, components, masters, pins)
            worst_by_layer = {}
            unplaced = defaultdict(int)
            unlimited = set()
            header = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                      "Node1 Y location", "Current"]
            for count, row in read_rows(ir / f"{stem}.current.csv", header):
                where = f"{stem}.current.csv:{count}"
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (number(row[i], where) for i in (1, 2, 4, 5))
                milliamps = SCALE * 1e3 * abs(number(row[6], where))
                if layer0 not in by_name or layer1 not in by_name:
                    raise Unread(f"{where}: a layer that the technology LEF lacks")
                if layer0 == layer1:
                    layer = layer0
                    width = segment_width(shapes, layer, x0, y0, x1, y1)
                    if width is None:
                        unplaced[layer] += 1
                        continue
                    limit = by_name[layer]["limit"]
                    density, carried = milliamps / width, f"{milliamps:.3g} mA on {width:g} um"
                else:
                    layer = cut_between.get((layer0, layer1))
                    if layer is None:
                        raise Unread(f"{where}: {layer0} and {layer1} have no cut layer between them")
                    node_pitch = min(10.0, *(10 * (by_name[name]["pitch"] or 1.0) for name in (layer0, layer1)))
                    cuts = via_cuts(arrays, layer, ((x0, y0), (x1, y1)), node_pitch)
                    limit = by_name[layer]["limit"]
                    density, carried = milliamps / cuts, f"{milliamps:.3g} mA through {cuts} cut{'s' if cuts > 1 else ''}"
                if limit is None:
                    unlimited.add(layer)
                    continue
                ratio = density / limit
                if layer not in worst_by_layer or ratio > worst_by_layer[layer][0]:
                    worst_by_layer[layer] = (ratio, carried, f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
            for layer in [name for name in by_name if name in worst_by_layer or name in unplaced or name in unlimited]:
                name = f"current/{net['name']}/{layer}"
                if layer in unlimited:
                    result(name, False, f"the technology LEF gives {layer} no DCCURRENTDENSITY")
                    continue
                if unplaced[layer]:
                    result(name, False, f"{unplaced[layer]} segments lie on no shape of {net['name']} in {layout}")
                    continue
                ratio, carried, place = worst_by_layer[layer]
                unit = "mA/um" if layer in routing else "mA per cut"
                result(name, ratio <= DENSITY_SHARE,
                       f"{100 * ratio:.1f}% of the LEF's {by_name[layer]['limit']:g} {unit} at {SCALE:g} times the run's "
                       f"current (at most {100 * DENSITY_SHARE:.0f}), {carried} at {place}")
    except (Unread, OSError) as error:
        print(f"FAIL supply: {error}")
        return 1

    print(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
