#==============================================================================
# lef_match.py : abstract's outline, pins and layers against the base
#==============================================================================

import sys

if len(sys.argv) != 3:
    sys.exit("usage: lef_match.py BASE_LEF LEF")


# The abstract less its comments, antenna figures and obstructions, which
# follow the netlist behind the pins
def outline_and_pins(path):
    kept = []
    in_obstruction = False
    with open(path) as channel:
        for line in channel:
            text = line.rstrip()
            if text.startswith("#") or text.strip().startswith("ANTENNA"):
                continue
            if text == "  OBS":
                in_obstruction = True
            elif in_obstruction:
                in_obstruction = text != "  END"
            else:
                kept.append(text)
    return kept


try:
    base = outline_and_pins(sys.argv[1])
    this = outline_and_pins(sys.argv[2])
except OSError as error:
    print("FAIL read      %s" % error)
    sys.exit(1)

pins = sum(1 for line in this if line.startswith("  PIN "))
size = next((line.strip() for line in this if line.startswith("  SIZE ")), None)
if size is None or pins == 0:
    print("FAIL lef        %s has no SIZE or no PIN" % sys.argv[2])
    sys.exit(1)

if base == this:
    print("PASS lef        %s, %d pins, layers and shapes as in %s" % (size, pins, sys.argv[1]))
    sys.exit(0)

for number, (left, right) in enumerate(zip(base, this)):
    if left != right:
        break
else:
    number = min(len(base), len(this))
print("FAIL lef        first difference at kept line %d: '%s' in the base, '%s' here"
      % (number + 1, base[number].strip() if number < len(base) else "",
         this[number].strip() if number < len(this) else ""))
sys.exit(1)
