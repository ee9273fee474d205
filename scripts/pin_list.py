#!/usr/bin/env python3
"""Pin list of sdu_chip from its final DEF, the pad LEFs and the port tables of the interface document."""

import argparse
import re
import sys
import textwrap

SIDES = ("west", "east", "north", "south")
ORDER_FROM = {
    "west": "south-west",
    "east": "south-east",
    "north": "north-west",
    "south": "south-west",
}


class PinListError(Exception):
    pass


# LEF: size, class and supply pins of the pad and bond pad macros
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "size": None, "supply_pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "USE" and pin is not None:
                    use = words[1].rstrip(";")
                    if use in ("POWER", "GROUND"):
                        macro["supply_pins"][pin] = use
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def connections(text):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)


# DEF: units, die, pad placements, ports, port nets and supply connections
def read_def(path, macros):
    design = {"units": None, "die": None, "name": None, "components": {}, "ports": {}, "nets": {}}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN" and design["name"] is None:
                design["name"] = words[1]
            elif keyword == "UNITS":
                design["units"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif keyword == "COMPONENTS":
                read_components(source, design, macros)
            elif keyword == "PINS":
                read_pins(source, design)
            elif keyword in ("SPECIALNETS", "NETS"):
                read_net_connections(source, design["nets"], keyword)
    for key in ("units", "die", "name"):
        if design[key] is None:
            raise PinListError(f"{path}: no {key.upper()} statement")
    return design


def read_components(source, design, macros):
    for line in source:
        if line.startswith("END COMPONENTS"):
            return
        words = line.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in macros:
            continue
        placed = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
        if not placed:
            raise PinListError(f"pad component without a placement on one line: {line.strip()}")
        design["components"][words[1]] = {
            "master": words[2],
            "origin": (int(placed.group(1)), int(placed.group(2))),
            "orient": placed.group(3),
        }
    raise PinListError("DEF ends inside COMPONENTS")


def read_pins(source, design):
    current = None
    for line in source:
        if line.startswith("END PINS"):
            return
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            current = {"net": words[1], "direction": None, "use": "SIGNAL"}
            design["ports"][words[1]] = current
        if current is None:
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", line)
        if direction:
            current["direction"] = direction.group(1)
        use = re.search(r"\+\s*USE\s+(\w+)", line)
        if use:
            current["use"] = use.group(1)
    raise PinListError("DEF ends inside PINS")


# Only the connection list at the head of each net is read, not its wiring. Special nets are all
# kept, since the port nets of the pads are special too, and other nets only where they reach a port.
def read_net_connections(source, nets, section):
    name = None
    pairs = []
    reading = False
    for line in source:
        if line.startswith("END " + section):
            return
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            pairs = []
            reading = True
            head = stripped[2 + len(name):]
        elif reading:
            head = stripped
        else:
            continue
        ends = [position for position in (head.find("+"), head.find(";")) if position >= 0]
        if ends:
            head = head[:min(ends)]
            reading = False
        pairs.extend(connections(head))
        if not reading and (section == "SPECIALNETS" or any(instance == "PIN" for instance, _ in pairs)):
            nets[name] = pairs
    raise PinListError(f"DEF ends inside {section}")


# Port table and supply table of the interface document
def read_interface(path):
    with open(path) as document:
        text = document.read()
    signals = {}
    for row in list_table_rows(text, "Signal ports"):
        if len(row) != 5:
            raise PinListError(f"interface document: a signal port row has {len(row)} cells: {row}")
        port, direction, side, _, function = row
        for name in expand_bus(port.strip("`")):
            signals[name] = {"direction": direction, "side": side, "function": function}
    supplies = {}
    for row in list_table_rows(text, "Supply pads"):
        if len(row) != 3:
            raise PinListError(f"interface document: a supply pad row has {len(row)} cells: {row}")
        name, _, function = row[0].partition(",")
        supplies[name.strip()] = function.strip()
    if not signals or not supplies:
        raise PinListError("interface document: no signal port table or no supply pad table")
    return signals, supplies


def list_table_rows(text, title):
    match = re.search(r"^\.\. list-table:: " + re.escape(title) + r"\s*$", text, re.MULTILINE)
    if not match:
        raise PinListError(f"interface document: no table '{title}'")
    rows = []
    for line in text[match.end():].splitlines()[1:]:
        if line.strip() == "" or line.strip().startswith(":"):
            continue
        if not line.startswith("   "):
            break
        row_start = re.match(r"^   \* - (.*)$", line)
        cell_start = re.match(r"^     - ?(.*)$", line)
        if row_start:
            rows.append([row_start.group(1).strip()])
        elif cell_start and rows:
            rows[-1].append(cell_start.group(1).strip())
        elif rows:
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
    if len(rows) < 2:
        raise PinListError(f"interface document: table '{title}' has no rows")
    return rows[1:]


def expand_bus(port):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    if not bus:
        return [port]
    base, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{index}]" for index in range(high, low + step, step)]


# Placement of an instance as a box in database units
def instance_box(component, macros, units):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + round(width * units), y + round(height * units))


def nearest_side(box, die):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    distances = {
        "west": centre_x - die[0],
        "east": die[2] - centre_x,
        "south": centre_y - die[1],
        "north": die[3] - centre_y,
    }
    return min(distances, key=distances.get)


def net_of(instance, pin, nets):
    found = [name for name, pairs in nets.items() if (instance, pin) in pairs or ("*", pin) in pairs]
    if len(found) != 1:
        raise PinListError(f"pin {instance}/{pin} is on {len(found)} supply nets: {found}")
    return found[0]


def microns(value, units):
    text = f"{value / units:.3f}".rstrip("0").rstrip(".")
    return text


def build_rows(design, macros, signals, supplies):
    units = design["units"]
    pad_to_port = {}
    for net, pairs in design["nets"].items():
        ports = [pin for instance, pin in pairs if instance == "PIN"]
        for instance, pin in pairs:
            component = design["components"].get(instance)
            if component and macros[component["master"]]["class"].startswith("PAD"):
                for port in ports:
                    pad_to_port[instance] = port

    rows = []
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if not master["class"].startswith("PAD") or master["class"] == "PAD SPACER":
            continue
        bond = design["components"].get("IO_BOND_" + name)
        if bond is None:
            raise PinListError(f"pad {name} has no bond pad")
        bond_box = instance_box(bond, macros, units)
        side = nearest_side(instance_box(component, macros, units), design["die"])

        supply_nets = {pin: net_of(name, pin, design["nets"]) for pin in master["supply_pins"]}
        io_supply = "/".join(supply_nets[pin] for pin in ("iovdd", "iovss") if pin in supply_nets)
        core_supply = "/".join(supply_nets[pin] for pin in ("vdd", "vss") if pin in supply_nets)

        if master["class"] == "PAD POWER":
            bond_pin = ("IO_BOND_" + name, "pad")
            bond_nets = [net for net, pairs in design["nets"].items() if bond_pin in pairs]
            if len(bond_nets) != 1:
                raise PinListError(f"supply pad {name} bonds to {len(bond_nets)} supply nets")
            port = bond_nets[0]
            if port not in supplies:
                raise PinListError(f"supply {port} is not in the interface document's supply table")
            direction = "supply"
            function = supplies[port]
        else:
            port = pad_to_port.get(name)
            if port is None:
                raise PinListError(f"pad {name} is on no port")
            if port not in signals:
                raise PinListError(f"port {port} is not in the interface document's port table")
            directions = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
            direction = directions.get(design["ports"][port]["direction"])
            if direction != signals[port]["direction"]:
                raise PinListError(f"port {port} is {direction} in the DEF and {signals[port]['direction']} "
                                   "in the interface document")
            if side != signals[port]["side"]:
                raise PinListError(f"port {port} is on the {side} side, the interface document says "
                                   f"{signals[port]['side']}")
            function = signals[port]["function"]

        rows.append({
            "side": side,
            "along": bond_box[1] + bond_box[3] if side in ("west", "east") else bond_box[0] + bond_box[2],
            "pad": port,
            "direction": direction,
            "cell": component["master"],
            "x": microns((bond_box[0] + bond_box[2]) / 2, units),
            "y": microns((bond_box[1] + bond_box[3]) / 2, units),
            "io_supply": io_supply,
            "core_supply": core_supply,
            "function": function,
        })

    ports_on_pads = {row["pad"] for row in rows if row["direction"] != "supply"}
    missing = sorted(set(signals) - ports_on_pads)
    if missing:
        raise PinListError(f"ports of the interface document without a pad: {', '.join(missing)}")

    ordered = []
    for side in SIDES:
        on_side = sorted((row for row in rows if row["side"] == side), key=lambda row: row["along"])
        for order, row in enumerate(on_side, start=1):
            row["order"] = str(order)
            ordered.append(row)
    return ordered


def simple_table(header, rows):
    widths = [max(len(header[column]), *(len(row[column]) for row in rows)) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def render(design, rows, layout, script):
    units = design["units"]
    die_width = microns(design["die"][2] - design["die"][0], units)
    die_height = microns(design["die"][3] - design["die"][1], units)
    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDES}
    signal_count = sum(1 for row in rows if row["direction"] != "supply")
    supply_count = len(rows) - signal_count
    title = "Newhavenor-SDU pin list"
    corners = [f"the {ORDER_FROM[side]} corner on the {side} side" for side in SIDES]

    paragraphs = [
        f"This list is generated by ``{script}`` from the DEF of the layout ``{layout}`` of "
        f"``{design['name']}``, with the pad sizes of the kit's LEF and the port functions of the interface "
        f"document. The die is {die_width} by {die_height} um and holds {len(rows)} pads, {signal_count} for "
        f"signals and {supply_count} for supplies. There are {counts['west']} on the west side, "
        f"{counts['east']} on the east, {counts['north']} on the north and {counts['south']} on the south.",
        "X and Y give the centre of each pad's bond pad in um from the lower left corner of the die. The order "
        "along a side counts from 1 at " + ", ".join(corners[:-1]) + " and " + corners[-1] + ". The supply "
        "columns name the nets on each pad's own supply pins, which the pad ring joins by abutment.",
    ]
    lines = [
        f".. Generated by {script} from the DEF of layout {layout}. It is rewritten by make pin-list.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, width=105) + [""]
    header = ["Side", "Order", "Pad", "Dir", "Cell", "X", "Y", "I/O supply", "Core supply", "Function"]
    table_rows = []
    for row in rows:
        pad = row["pad"] if row["direction"] == "supply" else f"``{row['pad']}``"
        table_rows.append([row["side"], row["order"], pad, row["direction"], row["cell"], row["x"], row["y"],
                           row["io_supply"], row["core_supply"], row["function"]])
    lines += simple_table(header, table_rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="pad and bond pad LEF, once a file")
    parser.add_argument("--interface", required=True)
    parser.add_argument("--layout", required=True, help="name of the layout, for the file's first line")
    parser.add_argument("--pads", type=int, default=68, help="number of pads the die must hold")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        design = read_def(arguments.def_path, macros)
        signals, supplies = read_interface(arguments.interface)
        rows = build_rows(design, macros, signals, supplies)
        if len(rows) != arguments.pads:
            raise PinListError(f"{len(rows)} pads in the DEF, {arguments.pads} expected")
        text = render(design, rows, arguments.layout, "scripts/pin_list.py")
    except (PinListError, OSError, ValueError, KeyError) as error:
        print(f"FAIL pin_list: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"pin list: {len(rows)} pads from {arguments.def_path} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
