#==============================================================================
# lp_design.py : design file of the low-power revision
#==============================================================================

import json
import sys

source, tree, target = sys.argv[1:4]
design = json.load(open(source))

# Only the RTL is patched; the testbench, model and specification stay the base's
design["files"] = [f"{tree}/{path}" for path in design["files"]]
json.dump(design, open(target, "w"), indent=2)
print(f"lp_design: {target} names {len(design['files'])} RTL files of {tree}")
