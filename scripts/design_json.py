"""usage: design_json.py DESIGN.json top|files|macros|resets"""
import json
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
path, field = sys.argv[1:]
with open(path) as handle:
    design = json.load(handle)

if field == "top":
    values = [design["top"]]
elif field == "resets":
    values = [reset["port"] for reset in [design["reset"]] + design.get("more_resets", [])]
elif field in ("files", "macros"):
    values = design.get(field, [])
else:
    sys.exit(__doc__)
print(" ".join(values))
