"""Layout picture by unit."""

import os
import re
import sys
import time
import zlib
from collections import Counter

import pya

# Units by instance-name prefix, first match wins
UNITS = [
    ("u_ingest.", "Ingest", "#e6194b"),
    ("u_inbuf.", "Input buffer", "#f58231"),
    ("u_sched.", "Scheduler", "#9a6324"),
    ("u_nbr_store.", "Neighbor store", "#4363d8"),
    ("u_block_path.u_pred_gen.", "Prediction", "#3cb44b"),
    ("u_block_path.g_lane[", "Cost lanes", "#bfef45"),
    ("u_block_path.u_mode_sel.", "Mode selector", "#000075"),
    ("u_block_path.u_fwd_quant.", "Forward path", "#911eb4"),
    ("u_block_path.u_inv_recon.", "Inverse path", "#f032e6"),
    ("u_block_path.u_coef_out.", "Outputs", "#42d4f4"),
    ("u_block_path.u_recon_out.", "Outputs", "#42d4f4"),
    ("u_block_path.", "Block path", "#469990"),
    ("u_axi_regs.", "Configuration", "#ffe119"),
]
OTHER = ("Clock tree, buffers, ties, diodes", "#a9a9a9")
MACRO_ROLES = {
    "u_inbuf.u_ram": "input buffer",
    "u_nbr_store.u_ctx_mem": "context memory",
    "u_nbr_store.u_mode_mem": "mode memory",
}
NOT_DRAWN = re.compile(r"^sg13g2_(fill|decap)_")
NUMBERED = re.compile(r"^_\d+_$")
CONNECTION = re.compile(r"\( (\S+) \S+ \)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
MAX_FANOUT = 12

started = time.time()


def unit_of(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return None


# Read the cell and macro sizes
sizes = {}
macro = None
for lef in os.environ["LEFS"].split():
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SITE"]:
                macro = None
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
print(f"picture: {len(sizes)} cell sizes from the LEFs")

# Read the placed components and the net connections
die = None
names, masters, boxes = [], [], []
nets = []
section = None
with open(os.environ["DEF"]) as stream:
    for line in stream:
        if section is None:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = [number / dbu for number in numbers]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
                connecting = False
            continue
        if line.startswith("END "):
            section = None
        elif section == "components":
            match = COMPONENT.match(line)
            if not match or NOT_DRAWN.match(match.group(2)):
                continue
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / dbu, int(y) / dbu
            names.append(name.replace("\\", ""))
            masters.append(master)
            boxes.append((x, y, x + width, y + height))
        elif section == "nets":
            if line.startswith("    - "):
                nets.append([])
                connecting = True
            if connecting:
                nets[-1].extend(name.replace("\\", "") for name in CONNECTION.findall(line.split(" + ")[0]))
                connecting = " + " not in line and not line.rstrip().endswith(";")
print(f"picture: {len(names)} cells and macros without fill, {len(nets)} nets, "
      f"{time.time() - started:.1f} s")

# Label the cells by prefix
labels = [unit_of(name) for name in names]
numbered = [NUMBERED.match(name) is not None for name in names]
print(f"picture: {sum(label is not None for label in labels)} cells named by unit, "
      f"{sum(numbered)} numbered by synthesis")

# Give each numbered cell the unit of its nearest named cells
# Synthesis renumbers the combinational cells (_12345_), so only registers,
# clock gates and macros keep their unit prefix. The label spreads one level
# at a time, and each cell takes the majority unit of its labelled neighbours.
# Buffers and clock cells neither take nor pass on a label because they join
# units, and nets above MAX_FANOUT pins (enables, resets) are skipped for the
# same reason.
index_of = {name: index for index, name in enumerate(names)}
neighbours = [[] for _ in names]
for net in nets:
    members = [index_of[name] for name in net if name in index_of]
    if len(members) < 2 or len(members) > MAX_FANOUT:
        continue
    for member in members:
        neighbours[member].extend(other for other in members if other != member)

frontier = [index for index, label in enumerate(labels) if label is not None]
level = 0
while frontier:
    candidates = {other for index in frontier for other in neighbours[index]
                  if numbered[other] and labels[other] is None}
    votes = {}
    for candidate in candidates:
        counts = Counter(labels[other] for other in neighbours[candidate] if labels[other] is not None)
        if counts:
            votes[candidate] = counts.most_common(1)[0][0]
    for candidate, label in votes.items():
        labels[candidate] = label
    frontier = list(votes)
    level += 1
unlabelled = sum(1 for index in range(len(names)) if numbered[index] and labels[index] is None)
print(f"picture: numbered cells labelled in {level} levels, {unlabelled} left grey, "
      f"{time.time() - started:.1f} s")

# Build a layout with one layer per unit
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
legend = []
layers = {}
for _, title, color in UNITS:
    if title not in layers:
        layers[title] = layout.layer(len(layers) + 1, 0)
        legend.append((title, color))
legend.append(OTHER)
layers[OTHER[0]] = layout.layer(len(layers) + 1, 0)
macro_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
for index, box in enumerate(boxes):
    if masters[index].startswith("RM_IHPSG13"):
        continue
    title = UNITS[labels[index]][1] if labels[index] is not None else OTHER[0]
    top.shapes(layers[title]).insert(pya.DBox(*box))

# Outline and name the macros
macros = 0
for index, box in enumerate(boxes):
    if not masters[index].startswith("RM_IHPSG13"):
        continue
    instance = names[index].rsplit(".", 1)[0]
    bank = re.search(r"u_bank(\d+)", instance)
    role = f"bank {bank.group(1)}" if bank else MACRO_ROLES.get(instance, instance)
    macros += 1
    top.shapes(macro_layer).insert(pya.DBox(*box))
    center = pya.DBox(*box).center()
    text = pya.DText(role, pya.DTrans(center))
    text.halign, text.valign = 1, 1
    top.shapes(text_layer).insert(text)
print(f"picture: {macros} macros outlined")

# Add the die outline and the legend below it
left, bottom, right, upper = die
top.shapes(macro_layer).insert(pya.DBox(left, bottom, right, upper))
columns = 7
step = (right - left) / columns
swatch = 30.0
for index, (title, color) in enumerate(legend):
    x = left + (index % columns) * step
    y = bottom - 60.0 - (index // columns) * 55.0
    top.shapes(layers[title]).insert(pya.DBox(x, y, x + swatch, y + swatch))
    label = pya.DText(title, pya.DTrans(pya.DVector(x + swatch + 15.0, y + swatch / 2)))
    label.valign = 1
    top.shapes(text_layer).insert(label)
legend_bottom = bottom - 60.0 - ((len(legend) - 1) // columns) * 55.0 - 20.0

# Draw the layers in their colors
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0.1")
view.set_config("text-color", "#000000")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for title, color in legend:
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[title]).layer}/0"
    node.fill_color = node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for layer, width in ((macro_layer, 2), (text_layer, 0)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0"
    node.frame_color = 0x000000
    node.dither_pattern = 1
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Save the die and legend at a fixed size
width = int(os.environ.get("WIDTH", "1000"))
margin = 15.0
area = pya.DBox(left - margin, legend_bottom, right + margin, upper + margin)
height = round(width * area.height() / area.width())
view.save_image_with_options(sys.argv[1], width, height, 1, 1, 0, area, False)

# Name the generator in a text chunk ahead of IEND
with open(sys.argv[1], "rb") as stream:
    image = stream.read()
chunks = b""
for key, value in (("Software", "flow/picture.py"), ("Title", f"{design} by unit, fill cells left out")):
    data = key.encode() + b"\0" + value.encode()
    chunks += len(data).to_bytes(4, "big") + b"tEXt" + data + zlib.crc32(b"tEXt" + data).to_bytes(4, "big")
end = image.rindex(b"IEND") - 4
with open(sys.argv[1], "wb") as stream:
    stream.write(image[:end] + chunks + image[end:])
print(f"picture: wrote {sys.argv[1]} ({width} x {height}), {time.time() - started:.1f} s")
