#==============================================================================
# spare_room.py : spare clusters by channel and their free tracks
#==============================================================================

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: spare_room.py FINAL.def CELLS.lef")
def_path, lef_path = sys.argv[1:3]

TRACK_PITCH = 480
TRACK_OFFSET = 480
METAL3_PITCH = 420
METAL3_OFFSET = 420
WIRE_HALF = 100
SPACING = 210
LOGIC_KINDS = ("inv", "nand2", "nor2", "and2", "or2", "xor2", "mux2", "invbuf")


def fail(message):
    print("FAIL spare_room     %s" % message)
    sys.exit(1)


#------------------------------------------------------------------------------
# Cells, SRAMs and spare clusters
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
srams = []
clusters = {}
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                         components, re.M):
    name, master, x, y, orientation = match.groups()
    x, y = int(x), int(y)
    if master.startswith("RM_IHPSG13"):
        lef = "/".join(lef_path.split("/")[:-3]) + "/sg13g2_sram/lef/%s.lef" % master
        size = None
        for lef_line in open(lef):
            words = lef_line.split()
            if words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                break
        if size is None:
            fail("no SIZE in %s" % lef)
        srams.append((x, y, x + round(size[0] * units), y + round(size[1] * units)))
        continue
    found = re.match(r"spare_(c\d+)_(\S+)$", name)
    if found:
        if master not in sizes:
            fail("no LEF size for %s" % master)
        width, height = sizes[master]
        box = (x, y, x + round(width * units), y + round(height * units))
        cluster = clusters.setdefault(found.group(1), {"kinds": [], "boxes": []})
        cluster["kinds"].append(found.group(2))
        cluster["boxes"].append(box)
if not srams or not clusters:
    fail("no SRAM or no spare cluster in %s" % def_path)


def channel_of(x, y):
    """The SRAM rows below and above a place, or None beside the rows."""
    below = [box for box in srams if box[0] <= x <= box[2] and box[3] <= y]
    above = [box for box in srams if box[0] <= x <= box[2] and box[1] >= y]
    if not below or not above:
        return None
    return (max(box[3] for box in below), min(box[1] for box in above))


#------------------------------------------------------------------------------
# Metal2 wires of other nets over each cluster
#------------------------------------------------------------------------------

nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
shapes = {"Metal2": [], "Metal3": []}
for entry in re.split(r"\n\s*-\s+", nets)[1:]:
    name = entry.split()[0]
    if name.startswith("spare_"):
        continue
    for statement in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", entry)[1:]:
        words = statement.split()
        if not words or words[0] not in shapes:
            continue
        layer = shapes[words[0]]
        x = y = None
        path = []
        for found in point.finditer(statement):
            x = x if found.group(1) == "*" else int(found.group(1))
            y = y if found.group(2) == "*" else int(found.group(2))
            path.append((x, y))
        if "RECT" in statement:
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", statement)
            dx0, dy0, dx1, dy1 = map(int, rect.groups())
            layer.append((path[0][0] + dx0, path[0][1] + dy0, path[0][0] + dx1, path[0][1] + dy1))
            continue
        if len(path) == 1:
            layer.append((path[0][0] - 150, path[0][1] - 150, path[0][0] + 150, path[0][1] + 150))
        for (ax, ay), (bx, by) in zip(path, path[1:]):
            layer.append((min(ax, bx) - WIRE_HALF, min(ay, by) - WIRE_HALF, max(ax, bx) + WIRE_HALF, max(ay, by) + WIRE_HALF))
metal2 = shapes["Metal2"]
metal3 = shapes["Metal3"]

print("cluster,channel_um,kinds,logic_kinds,metal2_tracks,free_metal2_tracks,metal3_tracks,free_metal3_tracks")
per_channel = {}
for name in sorted(clusters):
    cluster = clusters[name]
    x0 = min(box[0] for box in cluster["boxes"])
    y0 = min(box[1] for box in cluster["boxes"])
    x1 = max(box[2] for box in cluster["boxes"])
    y1 = max(box[3] for box in cluster["boxes"])
    channel = channel_of((x0 + x1) // 2, (y0 + y1) // 2)
    label = "strip" if channel is None else "%.1f-%.1f" % (channel[0] / units, channel[1] / units)
    per_channel.setdefault(label, []).append(name)

    # A track is free when no other net's Metal2 comes within spacing of it
    # over the cluster's height
    over = [box for box in metal2 if box[0] < x1 + SPACING and box[2] > x0 - SPACING and box[1] < y1 and box[3] > y0]
    tracks = 0
    free = 0
    first = ((x0 - TRACK_OFFSET) // TRACK_PITCH + 1) * TRACK_PITCH + TRACK_OFFSET
    for track in range(first, x1, TRACK_PITCH):
        tracks += 1
        if not any(box[0] - SPACING < track + WIRE_HALF and box[2] + SPACING > track - WIRE_HALF and
                   box[1] < y1 and box[3] > y0 for box in over):
            free += 1

    # Metal3 runs across, so its tracks are counted over the cluster's width
    over = [box for box in metal3 if box[1] < y1 + SPACING and box[3] > y0 - SPACING and box[0] < x1 and box[2] > x0]
    rows = 0
    free_rows = 0
    first = ((y0 - METAL3_OFFSET) // METAL3_PITCH + 1) * METAL3_PITCH + METAL3_OFFSET
    for track in range(first, y1, METAL3_PITCH):
        rows += 1
        if not any(box[1] - SPACING < track + WIRE_HALF and box[3] + SPACING > track - WIRE_HALF and
                   box[0] < x1 and box[2] > x0 for box in over):
            free_rows += 1
    logic = [kind for kind in cluster["kinds"] if re.sub(r"_b$", "", kind) in LOGIC_KINDS]
    print("%s,%s,%d,%d,%d,%d,%d,%d" % (name, label, len(cluster["kinds"]), len(logic), tracks, free, rows, free_rows))

print("channel_um,clusters")
for label in sorted(per_channel, key=lambda item: (item == "strip", item)):
    print("%s,%s" % (label, " ".join(per_channel[label])))
