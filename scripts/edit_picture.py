# ===========================================================================
#  edit_picture.py          placement picture with the tool's edits marked
# ===========================================================================
# Usage: $PYTHON_EXE scripts/edit_picture.py RESULT.def CHANGES.tcl OUT.png [SIZE]
# Cells are drawn as grey marks at their origins, macros as outlines from
# the kit's LEF sizes, and the instances that an edit names in red.
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, changes_file, out_file = sys.argv[1:4]
size = int(sys.argv[4]) if len(sys.argv) > 4 else 640

# Instances that an edit names (-inst, and -of for clones)
edited = set()
with open(changes_file) as changes:
    for line in changes:
        if line.startswith("eco::edit"):
            for match in re.finditer(r"-(?:inst|of) (\{[^}]*\}|\S+)", line):
                edited.add(match.group(1).strip("{}").replace("\\", ""))
if not edited:
    sys.exit(f"edit_picture.py: no edit read from {changes_file}")

# Macro sizes from the kit's LEF
macro_size = {}
for lef in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "fakeram*.lef")):
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        macro_size[name] = (float(width), float(height))

# Components
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
cells = layout.layer(1, 0)
macros = layout.layer(2, 0)
marked = layout.layer(3, 0)
found = 0
units = 1000.0
with open(def_file) as text:
    section = None
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(macros).insert(db.Box(*[round(value * 1000 / units) for value in numbers[:4]]))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            break
        elif section:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            x = round(int(match.group(3)) * 1000 / units)
            y = round(int(match.group(4)) * 1000 / units)
            if master in macro_size:
                width, height = macro_size[master]
                top.shapes(macros).insert(db.Box(x, y, x + round(width * 1000), y + round(height * 1000)))
            elif name in edited:
                top.shapes(marked).insert(db.Box(x - 300, y - 300, x + 600, y + 570))
                found += 1
            elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
                top.shapes(cells).insert(db.Box(x, y, x + 54, y + 54))
if found == 0:
    sys.exit("edit_picture.py: no edited instance found in the DEF")

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.add_missing_layers()
colours = {1: 0xa0a0a0, 2: 0x2050c0, 3: 0xd02020}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    colour = colours[view.cellview(index).layout().get_info(node.layer_index()).layer]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if colour == 0x2050c0 else 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(out_file, size, size)
print(f"edit_picture.py: {found} edited instances marked in {out_file}")
