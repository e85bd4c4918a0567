#==============================================================================
# wiring_move.py : copy of a DEF with one wire segment moved
#==============================================================================

import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: wiring_move.py DEF COPY NET PITCH_X PITCH_Y")
def_path, copy_path, net = sys.argv[1:4]
pitch_x, pitch_y = int(sys.argv[4]), int(sys.argv[5])

with open(def_path) as source:
    lines = source.read().split("\n")

# Statement of the net in NETS
try:
    header = next(number for number, line in enumerate(lines) if line.split()[:1] == ["NETS"])
    end = next(number for number in range(header, len(lines)) if lines[number].split()[:2] == ["END", "NETS"])
except StopIteration:
    sys.exit("%s has no NETS section" % def_path)
starts = [number for number in range(header + 1, end) if lines[number].split()[:2] == ["-", net]]
if len(starts) != 1:
    sys.exit("%s holds %d statements of net %s in NETS" % (def_path, len(starts), net))
last = next(number for number in range(starts[0], end) if lines[number].rstrip().endswith(";"))
statement = range(starts[0], last + 1)
if "+ USE SIGNAL" not in " ".join(lines[number] for number in statement):
    sys.exit("net %s is not a signal net" % net)

# First straight segment of two points, written with '*' as the flow writes it
segment = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+ )\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)(.*)$")
for number in statement:
    match = segment.match(lines[number])
    if match and "*" in match.group(4, 5) and match.group(4, 5) != ("*", "*"):
        break
else:
    sys.exit("net %s has no straight two-point wire segment" % net)

head, x, y, end_x, end_y, tail = match.groups()
if end_x == "*":
    direction, moved = "vertical", "( %d %s ) ( * %s )" % (int(x) + pitch_x, y, end_y)
else:
    direction, moved = "horizontal", "( %s %d ) ( %s * )" % (x, int(y) + pitch_y, end_x)
original = lines[number].strip()
lines[number] = head + moved + tail

with open(copy_path, "w") as copy:
    copy.write("\n".join(lines))
print("wrote %s: %s segment of net %s on line %d moved one track, '%s' to '%s'"
      % (copy_path, direction, net, number + 1, original, lines[number].strip()))
