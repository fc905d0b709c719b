"""usage: eco_design.py DESIGN.json SOURCE_DIR OUT.json

Writes the design description of an ECO: the block's own, with every RTL and bench file taken from the
patched copy in SOURCE_DIR."""
import json
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)
path, source, out = sys.argv[1:]
with open(path) as handle:
    design = json.load(handle)


def moved(name):
    return f"{source}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
