#==============================================================================
# eco_design.py : design file of the patched tree
#==============================================================================

import json
import sys

source, tree, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{tree}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, open(target, "w"), indent=2)
print(f"eco_design: {target} names {len(design['files'])} RTL files of {tree}")
