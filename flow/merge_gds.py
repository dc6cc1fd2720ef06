# KLayout batch script: klayout -zz -r flow/merge_gds.py -rd def_file=FINAL.def -rd gds_file=FINAL.gds
#   -rd memory_set=flow/memories_NAME.mk
import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# the macro masters of the memory set, from the NAME := value lines that make includes
memories = {}
for line in open(memory_set):
    if re.match(r"\s*(#|$)", line):
        continue
    match = re.match(r"([A-Z_]+)\s*:=\s*(.*?)\s*$", line)
    if not match:
        raise RuntimeError(f"unread line in {memory_set}: {line.strip()}")
    memories[match.group(1)] = match.group(2)
macros = memories.get("MEMORY_MASTERS", "").split()
if not macros:
    raise RuntimeError(f"{memory_set} gives no MEMORY_MASTERS")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# the technology file names its LEF relative to the DEF's folder, where a DEF from elsewhere loses its vias:
# every LEF is named here with its full path
lef = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(lef, f"{macro}.lef") for macro in macros]
config.read_lef_with_def = False
config.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the SRAMs have no layout and stay empty cells, as the LEF abstract is no drawing
for macro in macros:
    cell = layout.cell(macro)
    if cell is not None:
        cell.clear_shapes()

# every standard cell must have come from the cell libraries, not from its LEF
missing = [cell.name for cell in layout.each_cell() if cell.name.endswith(("_R", "_L", "_SL")) and cell.is_empty()]
if missing:
    raise RuntimeError(f"cells without layout: {', '.join(sorted(missing)[:10])}")

# the ports are drawn on the pin purpose only: copy them to the drawing purpose, so that the wire reaching
# each port is joined to its pin in DRC and LVS
pin_purpose, drawing_purpose = 251, 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_purpose:
        continue
    target = layout.layer(info.layer, drawing_purpose)
    top.shapes(target).insert(top.shapes(index))

layout.write(gds_file)
print(f"gds: {gds_file}, top cell {top.name}, {layout.cells()} cells")
