"""Write the design description of a patched source copy, with its paths from the project's root."""

import json
import sys

source, output = sys.argv[1:3]
with open(f"{source}/design.json") as handle:
    design = json.load(handle)


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [moved(path) for path in bench["data"]]
if bench.get("inc") or design.get("inc"):
    sys.exit("eco_design: include folders are not moved")
if bench.get("defines"):
    sys.exit("eco_design: the bench has defines already")
bench["defines"] = {"PDM_CASES": f'"{source}/tests/cases"'}

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
