"""Layout picture of a placed or routed block."""

import os
import sys

import pya

# Read the DEF with the cell and macro abstracts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["LEFS"].split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()
print(f"picture: read {os.environ['DEF']}, top {top.name}")

# Draw the outlines and the routing layers at a fixed size
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("WIDTH", "1200"))
height = width // 2 + 40
view.save_image(sys.argv[1], width, height)
print(f"picture: wrote {sys.argv[1]} ({width} x {height})")
