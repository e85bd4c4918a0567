#==============================================================================
# placement_move.py : copy of a DEF with one component moved
#==============================================================================

import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: placement_move.py DEF COPY INSTANCE DX")
def_path, copy_path, instance, step = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

with open(def_path) as source:
    text = source.read()

# Component entry on one line, as the flow writes it
entry = re.compile(r"^(\s*- %s \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+)" % re.escape(instance), re.M)
found = entry.findall(text)
if len(found) != 1:
    sys.exit("%s holds %d placed entries of %s" % (def_path, len(found), instance))

text = entry.sub(lambda match: match.group(1) + str(int(match.group(2)) + step) + match.group(3), text)
with open(copy_path, "w") as copy:
    copy.write(text)
print("wrote %s: %s moved from x %s to %d" % (copy_path, instance, found[0][1], int(found[0][1]) + step))
