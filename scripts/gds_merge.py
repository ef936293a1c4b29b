import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--empty", default="", help="pattern of cells that may stay without layout")
args = parser.parse_args()

# READ THE DEF
# The LEF files are named by absolute path. The technology file's own paths count from the
# DEF's folder, and a LEF missed that way drops every via with only a warning.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
# A relative LEF path counts from the DEF's folder too, so every path is made absolute: given
# as build/..., the partition's LEF was not found, the top's partitions became empty dummy
# macros, and the mirrored ones landed off their places in the GDS.
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
print(f"DEF {args.def_file}: top cell {top.name}, {layout.cells()} cells")

# CELL LAYOUTS
# Each GDS is read into the same layout, which fills the cells of the same name.
for gds in args.gds:
    layout.read(gds)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty_allowed = re.compile(args.empty) if args.empty else None
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"EMPTY {cell.name} stays without layout")
        else:
            missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

# VIAS
# Every via that the DEF's wiring names must have become a cell of the layout.
keywords = {"NEW", "MASK", "RECT", "VIRTUAL", "STYLE", "TAPER", "TAPERRULE", "SHAPE", "ROUTED", "FIXED", "COVER"}
with open(args.def_file) as def_file:
    def_text = def_file.read()
used = set()
for section in ("SPECIALNETS", "NETS"):
    wiring = re.search(rf"^{section} .*?^END {section}", def_text, re.M | re.S)
    if wiring:
        used |= set(re.findall(r"\)\s+([A-Za-z_]\w*)", wiring.group(0))) - keywords
lost = sorted(name for name in used if layout.cell(f"VIA_{name}") is None)
if lost:
    sys.exit(f"{len(lost)} vias of the DEF are missing from the layout: {' '.join(lost[:20])}")

layout.write(args.out)
print(f"GDS {args.out}: {sum(1 for _ in top.each_inst())} instances")
