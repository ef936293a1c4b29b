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
# Each GDS is read into the same layout, which fills the cells of the same name. A cell that
# has its layout already, from the DEF (its vias) or from a GDS read before, is renamed in
# the next GDS first: the partition's GDS holds vias of the top's names with its own
# enclosures, and merged into the top's vias they put extra M4 and M5 pads on every strap of
# the top's grid, which shorted VDD to VSS and broke the M4 and M5 rules where the router
# saw nothing.
def shape_count(cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())

def same_layout(cell, cell_layout, other):
    if cell.child_cells() or other.child_cells():
        return False
    for info in set(cell_layout.layer_infos()) | set(layout.layer_infos()):
        mine = db.Region(cell.shapes(cell_layout.layer(info)))
        theirs = db.Region(other.shapes(layout.layer(info)))
        if not (mine ^ theirs).is_empty():
            return False
    return True

def drawn_cells():
    return {cell.name: shape_count(cell) for cell in layout.each_cell()
            if cell.cell_index() != top.cell_index() and not cell.is_empty()}

for gds in args.gds:
    drawn = drawn_cells()
    source = db.Layout()
    source.read(gds)
    clashes = [cell for cell in source.each_cell() if cell.name in drawn]
    if clashes:
        tops = source.top_cells()
        prefix = tops[0].name if len(tops) == 1 else os.path.splitext(os.path.basename(gds))[0]
        renamed = 0
        for cell in clashes:
            if same_layout(cell, source, layout.cell(cell.name)):
                cell.clear_shapes()
            else:
                cell.name = f"{prefix}_{cell.name}"
                renamed += 1
        copy = os.path.join(os.path.dirname(os.path.abspath(args.out)), f".{prefix}.merge.gds")
        source.write(copy)
        layout.read(copy)
        os.remove(copy)
        print(f"GDS {gds}: {len(clashes)} cells had their layout already, {renamed} of them differ and are renamed")
    else:
        layout.read(gds)
    changed = sorted(name for name, count in drawn.items() if shape_count(layout.cell(name)) != count)
    if changed:
        sys.exit(f"GDS {gds} changed {len(changed)} cells that had their layout: {' '.join(changed[:20])}")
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

# No time stamps, so that the same DEF always gives the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"GDS {args.out}: {sum(1 for _ in top.each_inst())} instances")
