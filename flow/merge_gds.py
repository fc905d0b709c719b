import fnmatch
import os
import sys

import pya

design = os.environ["DESIGN"]
build = os.environ.get("BUILD", "build")
platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
level_dir = os.path.join(build, design)
tech_dir = os.environ.get("TECH_DIR", os.path.join(level_dir, "tech"))
def_file = os.path.join(level_dir, "6_final.def")
gds_file = os.path.join(level_dir, "6_final.gds")

# cells without a layout in the kit, such as the block's register files, stay empty
allow_empty = os.environ.get("EMPTY_CELLS", "").split()


def fail(text):
    print(f"merge_gds: {text}", file=sys.stderr)
    sys.exit(1)


def read_list(name):
    with open(os.path.join(tech_dir, name)) as handle:
        return [line.strip() for line in handle if line.strip()]


# reader settings
# The platform's layer map comes from its technology file. Its LEF paths are relative to the DEF's folder,
# which would drop every via without an error, so the LEF files are given with full paths.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in read_list("lef.txt")]
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    fail(f"{def_file} has no single top cell")
top.name = design

# cell layouts
# every cell of the design stands empty after the DEF; the kit's GDS fills each one by name
placeholders = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
gds_files = sorted(os.path.join(platform, "gds", name) for name in os.listdir(os.path.join(platform, "gds"))
                   if fnmatch.fnmatch(name, "asap7sc7p5t_28_[LRS]*_*.gds") and "SRAM" not in name)
if not gds_files:
    fail(f"no cell GDS in {platform}/gds")
for path in gds_files:
    layout.read(path)

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.name in placeholders and cell.is_empty() and cell.child_cells() == 0)
missing = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in allow_empty)]
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(missing[:10])}")

# cells of the kit that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
unused = [index for index in range(layout.cells()) if layout.is_valid_cell_index(index) and index not in used]
layout.delete_cells(unused)
if len(list(layout.each_top_cell())) != 1:
    fail("more than one top cell is left")

layout.write(gds_file)
print(f"merge_gds: {gds_file} from {len(gds_files)} cell libraries, {len(used) - 1} cells, empty: {' '.join(empty)}")
