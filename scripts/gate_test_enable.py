#==============================================================================
# gate_test_enable.py : scan enable onto inferred clock gates
#==============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

GATE = re.compile(r"(sg13g2_slgcp_1\s+(\S+)\s*\((?:[^;]*?)\.SCE\()\s*([^)\s]+)\s*(\))")

# Nets that a tie-low cell drives
low = set(re.findall(r"sg13g2_tielo\s+\S+\s*\(\s*\.L_LO\(\s*([^)\s]+)\s*\)", text))

wrappers = 0
inferred = 0
faults = []


def connect(match):
    global wrappers, inferred
    head, name, enable, tail = match.groups()
    if name.endswith(".u_cell"):
        wrappers += 1
        if enable != "test_mode":
            faults.append(f"wrapper gate {name} has test enable {enable}, not test_mode")
        return match.group(0)
    if enable not in low:
        faults.append(f"inferred gate {name} has test enable {enable}, which no tie-low cell drives")
        return match.group(0)
    inferred += 1
    return f"{head}scan_en{tail}"


text = GATE.sub(connect, text)
if not re.search(r"\binput\s+scan_en\s*;", text):
    faults.append("the netlist has no input scan_en")
if inferred == 0:
    faults.append("the netlist has no inferred clock gate")
for fault in faults:
    print(f"gate_test_enable: {fault}")
if faults:
    sys.exit(1)

open(target, "w").write(text)
print(f"gate_test_enable: {inferred} inferred gates on scan_en, {wrappers} wrapper gates keep test_mode")
