# ==============================================================================
# merge_gds.py : routed DEF to GDS with the cells' layouts
# ==============================================================================

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("def_file")
parser.add_argument("gds_file")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
drawn = {cell.name for library in libraries for cell in library.each_cell()}

# ------------------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------------------

# The LEF files are given by full path, since the reader would otherwise look
# for them beside the DEF and lose the vias without an error. Pins go to the
# drawing and pin datatypes of the map, and their names to its text layers.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layouts = libraries
config.dbu = 0.001
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Every placed master must have come from a drawn layout, not from its LEF
# abstract.
masters = {instance.cell.name for instance in top.each_inst()}
missing = {name for name in masters if name not in drawn and not name.startswith("VIA_")}
if missing:
    sys.exit("no drawn layout for: " + " ".join(sorted(missing)))

layout.write(args.gds_file)
print(f"{args.gds_file}: top cell {top.name}, {len(drawn)} drawn cells offered, "
      f"{top.child_instances()} instances")
