#!/usr/bin/env python3
"""Hand-off pin and macro tables."""

import argparse
import os
import re
import sys
from collections import defaultdict

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"
MACRO_COUNT = 9
SRAM_PREFIX = "RM_IHPSG13_"
EDGES = ("west", "north", "east", "south")

# A gap this narrow between two macros is a channel. Anything wider is open core.
CHANNEL_MAX_UM = 100.0

DIRECTIONS = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}
ORIENTATIONS = {
    "N": ("R0", lambda x, y: (x, y)),
    "S": ("R180", lambda x, y: (-x, -y)),
    "W": ("R90", lambda x, y: (-y, x)),
    "E": ("R270", lambda x, y: (y, -x)),
    "FN": ("MY", lambda x, y: (-x, y)),
    "FS": ("MX", lambda x, y: (x, -y)),
    "FW": ("MXR90", lambda x, y: (y, x)),
    "FE": ("MYR90", lambda x, y: (-y, -x)),
}

COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
DIEAREA = re.compile(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class HandoffError(Exception):
    pass


def fail(message):
    raise HandoffError(message)


def open_input(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return open(path, errors="replace")


def numbers(path, number, line, words):
    try:
        return [float(word) for word in words]
    except ValueError:
        fail(f"{path}:{number}: cannot parse: {line.strip()}")


def read_def(path):
    units = None
    die = None
    macros = []
    statement = ""
    start = 0
    in_components = False
    with open_input(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if len(words) < 4 or not words[3].isdigit():
                    fail(f"{path}:{number}: cannot parse: {line.strip()}")
                units = int(words[3])
            elif words[0] == "DIEAREA":
                match = DIEAREA.match(line.strip())
                if not match:
                    fail(f"{path}:{number}: cannot parse: {line.strip()}")
                die = [int(value) for value in match.groups()]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components:
                # Join a component's lines up to its semicolon
                if words[0] == "-":
                    statement, start = "", number
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                text = statement.strip()
                statement = ""
                if len(text.split()) < 3 or not text.split()[2].startswith(SRAM_PREFIX):
                    continue
                match = COMPONENT.match(text)
                if not match or match.group(5) not in ORIENTATIONS:
                    fail(f"{path}:{start}: cannot parse: {text[:160]}")
                name, master, x, y, orient = match.groups()
                macros.append({"name": name, "master": master, "x": int(x), "y": int(y), "orient": orient})
        else:
            fail(f"{path}: no END COMPONENTS, the file is cut short")
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA line")
    return units, die, macros


def read_lef(path, macro=None):
    """Return the name, size and pins of one macro, with pin shapes moved by its origin."""
    size = None
    origin = [0.0, 0.0]
    pins = {}
    pin = None
    layer = None
    current = None
    with open_input(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if current is None and (macro is None or words[1] == macro):
                    current = words[1]
                continue
            if current is None:
                continue
            if keyword == "END" and len(words) > 1 and words[1] == current:
                break
            if keyword == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}:{number}: cannot parse: {line.strip()}")
                size = numbers(path, number, line, [words[1], words[3]])
            elif keyword == "ORIGIN" and pin is None:
                origin = numbers(path, number, line, words[1:3])
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": "", "rects": []}
                pins[words[1]] = pin
            elif keyword == "OBS":
                pin = None
            elif pin is None:
                continue
            elif keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "DIRECTION":
                pin["direction"] = " ".join(word for word in words[1:] if word != ";").lower()
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4:
                    fail(f"{path}:{number}: cannot parse: {line.strip()}")
                x1, y1, x2, y2 = numbers(path, number, line, values)
                pin["rects"].append((layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]))
    if current is None:
        fail(f"{path}: no MACRO {macro or ''}".rstrip())
    if size is None:
        fail(f"{path}: no SIZE for MACRO {current}")
    return current, size, pins


def touched_edges(rect, width, height):
    _, x1, y1, x2, y2 = rect
    edges = []
    if abs(x1) < 1e-3:
        edges.append("west")
    if abs(y2 - height) < 1e-3:
        edges.append("north")
    if abs(x2 - width) < 1e-3:
        edges.append("east")
    if abs(y1) < 1e-3:
        edges.append("south")
    return edges


def turn(edge, orient):
    dx, dy = ORIENTATIONS[orient][1](*DIRECTIONS[edge])
    return next(name for name, vector in DIRECTIONS.items() if vector == (dx, dy))


def sram_pin_edge(lef_path, master):
    _, (width, height), pins = read_lef(lef_path, master)
    edges = set()
    for pin in pins.values():
        if pin["use"] != "SIGNAL":
            continue
        for rect in pin["rects"]:
            edges.update(touched_edges(rect, width, height))
    if len(edges) != 1:
        fail(f"{lef_path}: signal pins of {master} are on {len(edges)} edges, expected one")
    return edges.pop(), width, height


def place_macros(macros, units, lef_dir):
    for macro in macros:
        lef_path = os.path.join(lef_dir, macro["master"] + ".lef")
        edge, width, height = sram_pin_edge(lef_path, macro["master"])
        if ORIENTATIONS[macro["orient"]][0] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        macro["x"] /= units
        macro["y"] /= units
        macro["box"] = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        macro["edge"] = turn(edge, macro["orient"])


def nearest_facing(macro, macros):
    """Return the nearest macro beyond the pin edge that overlaps it, and the gap to it."""
    x1, y1, x2, y2 = macro["box"]
    best = None
    for other in macros:
        if other is macro:
            continue
        ox1, oy1, ox2, oy2 = other["box"]
        gap = None
        if macro["edge"] in ("north", "south") and min(x2, ox2) > max(x1, ox1):
            gap = oy1 - y2 if macro["edge"] == "north" else y1 - oy2
        elif macro["edge"] in ("east", "west") and min(y2, oy2) > max(y1, oy1):
            gap = ox1 - x2 if macro["edge"] == "east" else x1 - ox2
        if gap is not None and gap >= 0 and (best is None or gap < best[1]):
            best = (other, gap)
    return best


def bank_number(name):
    match = re.search(r"u_bank(\d+)", name)
    return int(match.group(1)) if match else None


def describe_faces(macros):
    # Pair macros whose pin edges face each other across a narrow gap
    channels = []
    for macro in macros:
        found = nearest_facing(macro, macros)
        macro["facing"] = found
        if not found or found[1] > CHANNEL_MAX_UM:
            continue
        other, gap = found
        back = nearest_facing(other, macros)
        if other["edge"] == OPPOSITE[macro["edge"]] and back and back[0] is macro:
            if macro["name"] < other["name"]:
                channels.append(((macro, other), gap))

    # Number the channels from north to south, then west to east
    channels.sort(key=lambda entry: (-max(item["box"][1] for item in entry[0]), entry[0][0]["box"][0]))
    for index, (pair, gap) in enumerate(channels):
        banks = [bank_number(item["name"]) for item in pair]
        if None not in banks and banks[0] // 2 == banks[1] // 2:
            label = f"channel {index} (bank pair {banks[0] // 2}), {gap:.2f} um"
        else:
            label = f"channel {index} ({pair[0]['name']} and {pair[1]['name']}), {gap:.2f} um"
        for item in pair:
            item["faces"] = label

    # Describe the rest by what lies beyond their pins
    for macro in macros:
        if "faces" in macro:
            continue
        found = macro["facing"]
        if found and found[1] <= CHANNEL_MAX_UM:
            other, gap = found
            macro["faces"] = f"own channel to the {macro['edge']}, {gap:.2f} um to {other['name']}"
        else:
            macro["faces"] = f"open core to the {macro['edge']}"
    return len(channels)


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def macro_lines(macros, suffix):
    rows = []
    for macro in sorted(macros, key=lambda item: item["name"]):
        orient = f"{macro['orient']} ({ORIENTATIONS[macro['orient']][0]})"
        origin = f"{macro['x']:.2f}, {macro['y']:.2f}"
        rows.append([f"``{macro['name']}``", macro["master"], origin, orient, macro["edge"], macro["faces"]])
    header = ["Instance", "Macro", "Origin (um)", "Orientation", "Pins", "Faces"]
    return list_table(f"SRAM macros{suffix}", header, rows, [24, 22, 14, 10, 7, 23])


def group_pins(pins, width, height):
    """Return signal pin groups by edge, and the supply pins."""
    bits = defaultdict(list)
    supplies = []
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if not pin["rects"]:
            fail(f"pin {pin['name']} has no shape")
        rect = pin["rects"][0]
        edges = touched_edges(rect, width, height)
        if len(edges) != 1:
            fail(f"pin {pin['name']} touches {len(edges)} block edges, expected one")
        edge = edges[0]
        along = (rect[1] + rect[3]) / 2 if edge in ("north", "south") else (rect[2] + rect[4]) / 2
        match = BIT.match(pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        bits[(edge, base, rect[0], pin["direction"])].append((index, along))

    # Split each bus into runs of consecutive bits
    groups = defaultdict(list)
    for (edge, base, layer, direction), members in bits.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        run = [members[0]]
        for member in members[1:] + [None]:
            if member is not None and run[-1][0] is not None and member[0] == run[-1][0] + 1:
                run.append(member)
                continue
            low, high = run[0][0], run[-1][0]
            if low is None:
                name = base
            elif low == high:
                name = f"{base}[{low}]"
            else:
                name = f"{base}[{high}:{low}]"
            positions = [along for _, along in run]
            groups[edge].append((min(positions), max(positions), name, direction, layer, len(run)))
            run = [member]
    return groups, supplies


def pin_lines(groups, supplies, width, height, suffix):
    lines = []
    for edge in EDGES:
        axis = "x" if edge in ("north", "south") else "y"
        rows = []
        for low, high, name, direction, layer, _ in sorted(groups.get(edge, [])):
            span = f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"
            rows.append([f"``{name}``", direction, layer, span])
        if rows:
            header = ["Port", "Direction", "Layer", f"{axis} (um)"]
            lines += list_table(f"{edge.capitalize()} edge{suffix}", header, rows, [40, 14, 16, 30])
        else:
            lines += [f"No signal pins are on the {edge} edge.", ""]

    # Count supply shapes and the straps that cross the whole block
    rows = []
    for pin in sorted(supplies, key=lambda item: item["name"]):
        layers = sorted({rect[0] for rect in pin["rects"]})
        straps = [rect for rect in pin["rects"]
                  if abs(rect[4] - rect[2] - height) < 1e-3 or abs(rect[3] - rect[1] - width) < 1e-3]
        centres = [(rect[1] + rect[3]) / 2 for rect in straps if abs(rect[4] - rect[2] - height) < 1e-3]
        span = f"{min(centres):.2f} to {max(centres):.2f}" if centres else ""
        rows.append([f"``{pin['name']}``", pin["use"].lower(), ", ".join(layers), str(len(pin["rects"])),
                     str(len(straps)), span])
    header = ["Pin", "Use", "Layer", "Shapes", "Full straps", "Strap x (um)"]
    lines += list_table(f"Supply pins{suffix}", header, rows, [12, 12, 16, 12, 14, 34])
    return lines


def write(path, header, lines):
    with open(path, "w") as stream:
        stream.write("\n".join([header, ""] + lines).rstrip() + "\n")
    print(f"handoff: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Write the pin and macro tables of the routed block.")
    parser.add_argument("def_path", nargs="?", default="build/zunyite_imd/final.def")
    parser.add_argument("lef_path", nargs="?", default="build/zunyite_imd/views/zunyite_imd.lef")
    parser.add_argument("out_dir", nargs="?", default="doc/generated")
    parser.add_argument("--run", default="", help="run that made the database, named in the header")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    parser.add_argument("--sram-lef", default=os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef"),
                        help="directory of the kit's SRAM LEF files")
    args = parser.parse_args()

    # Read the placed macros and the die
    print(f"handoff: macros from {args.def_path}")
    units, die, macros = read_def(args.def_path)
    withdrawn = [macro["name"] for macro in macros if macro["master"] == WITHDRAWN]
    if withdrawn:
        fail(f"withdrawn macro {WITHDRAWN} placed as {', '.join(withdrawn)}")
    if len(macros) != MACRO_COUNT:
        fail(f"{len(macros)} SRAM macros in {args.def_path}, expected {MACRO_COUNT}")
    print(f"handoff: {len(macros)} macros")

    # Read the abstract and hold it to the die
    print(f"handoff: pins from {args.lef_path}")
    _, (width, height), pins = read_lef(args.lef_path)
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if abs(die_size[0] - width) > 1e-3 or abs(die_size[1] - height) > 1e-3:
        fail(f"abstract is {width} by {height} um but the die is {die_size[0]} by {die_size[1]} um")

    # Find each macro's pin edge and what it faces
    place_macros(macros, units, args.sram_lef)
    channels = describe_faces(macros)
    print(f"handoff: {channels} channels between facing macros")

    # Group the block's pins by edge
    groups, supplies = group_pins(pins, width, height)
    signal_count = sum(count for edge in groups.values() for *_, count in edge)
    print(f"handoff: {signal_count} pins on {len(groups)} edges, {len(supplies)} supply pins")

    # Write both tables
    if args.run:
        source = (f"the routed database of run {args.run} ({os.path.basename(args.def_path)}, "
                  f"{os.path.basename(args.lef_path)})")
    else:
        source = f"{args.def_path} and {args.lef_path}"
    header = f".. Generated by flow/handoff_tables.py from {source}; do not edit."
    suffix = f", run {args.run}" if args.run else ""
    os.makedirs(args.out_dir, exist_ok=True)
    write(os.path.join(args.out_dir, "macros.rst"), header, macro_lines(macros, suffix))
    write(os.path.join(args.out_dir, "pins.rst"), header, pin_lines(groups, supplies, width, height, suffix))


if __name__ == "__main__":
    try:
        main()
    except HandoffError as error:
        print(f"handoff: error: {error}", file=sys.stderr)
        sys.exit(1)
