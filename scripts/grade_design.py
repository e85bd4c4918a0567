#==============================================================================
# grade_design.py : design file of the speed grade
#==============================================================================

import json
import sys

source, period, target = sys.argv[1:4]
design = json.load(open(source))

core = design["clocks"][0]
if core["port"] != "core_clk":
    sys.exit(f"grade_design: the first clock of {source} is {core['port']}, not core_clk")
core["period_ns"] = float(period)
core["target_ns"] = float(period)

json.dump(design, open(target, "w"), indent=2)
print(f"grade_design: {target} runs core_clk at {core['period_ns']} ns")
