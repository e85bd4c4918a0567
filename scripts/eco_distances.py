#==============================================================================
# eco_distances.py : distance of each used spare from its inputs
#==============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: eco_distances.py EDITED.def SPARES_USED.csv CELLS.lef")
def_path, used_path, lef_path = sys.argv[1:4]

INPUT_PINS = {"A", "B", "C", "D", "S", "A0", "A1", "B1", "B2", "A2", "A_N", "D_N", "RESET_B", "SCD", "SCE"}
TIE_PREFIX = "spare_c"


def fail(message):
    print("FAIL distances      %s" % message)
    sys.exit(1)


#------------------------------------------------------------------------------
# Cell sizes and placements
#------------------------------------------------------------------------------

sizes = {}
macro = None
for line in open(lef_path):
    words = line.split()
    if words[:1] == ["MACRO"]:
        macro = words[1]
    elif words[:1] == ["SIZE"] and macro:
        sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
centres = {}
macro_boxes = []
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                         components, re.M):
    name, master, x, y, orientation = match.groups()
    x, y = int(x) / units, int(y) / units
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    centres[name] = (x + width / 2, y + height / 2)
    if master.startswith("RM_IHPSG13"):
        macro_boxes.append((x, y, x + width, y + height))
if not macro_boxes:
    fail("no SRAM in %s, or their LEF sizes are missing" % def_path)


def route_distance(a, b):
    """Manhattan distance led round the SRAM rows between two places."""
    (ax, ay), (bx, by) = a, b
    low, high = min(ay, by), max(ay, by)
    inside = [box for box in macro_boxes if box[1] >= low and box[3] <= high and box[0] < max(ax, bx) and box[2] > min(ax, bx)]
    d = abs(ax - bx) + abs(ay - by)
    if inside:
        west = min(box[0] for box in inside)
        east = max(box[2] for box in inside)
        d = max(d, min(abs(ax - west) + abs(bx - west), abs(ax - east) + abs(bx - east)) + high - low)
    return d


#------------------------------------------------------------------------------
# Nets
#------------------------------------------------------------------------------

nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
members = {}
pin_nets = {}
for entry in re.split(r"\n\s*-\s+", nets)[1:]:
    name = entry.split()[0]
    head = entry.split("+")[0]
    terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    members[name] = terms
    for inst, pin in terms:
        pin_nets[(inst, pin)] = name

used = [line.strip().split(",") for line in open(used_path)][1:]
if not used:
    fail("%s lists no spare" % used_path)
instance_column = 1 if used[0][0] and not used[0][0].startswith(TIE_PREFIX) else 0

print("gate,instance,inputs,mean_input_distance_um,farthest_input_um")
for row in used:
    inst = row[instance_column]
    if inst not in centres:
        fail("%s is not placed in %s" % (inst, def_path))
    place = centres[inst]
    distances = []
    for (member, pin), net in pin_nets.items():
        if member != inst or pin not in INPUT_PINS or net.startswith(TIE_PREFIX) or "tie" in net:
            continue
        others = [centres[other] for other, _ in members[net] if other != inst and other in centres]
        if not others:
            fail("net %s of %s/%s has no other pin" % (net, inst, pin))
        if net.startswith("eco_"):
            drivers = [centres[other] for other, other_pin in members[net]
                       if other != inst and other_pin in ("X", "Y", "Q")]
            others = drivers or others
        distances.append(min(route_distance(place, other) for other in others))
    gate = row[0] if instance_column == 1 else ""
    mean = sum(distances) / len(distances) if distances else 0.0
    farthest = max(distances) if distances else 0.0
    print("%s,%s,%d,%.1f,%.1f" % (gate, inst, len(distances), mean, farthest))
