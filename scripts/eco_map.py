#!/usr/bin/env python3
#==============================================================================
# eco_map.py : picture of a metal-only change's cells and wires
#==============================================================================
"""Usage: eco_map.py START.def FINAL.def SPARES_USED.csv PICTURE.png [UM_PER_PIXEL]"""

import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_map import read_def, read_sizes, write_png  # noqa: E402

COLOURS = {
    "die":    (255, 255, 255),
    "core":   (240, 240, 240),
    "macro":  (150, 150, 165),
    "logic":  (205, 205, 205),
    "spare":  (240, 170, 170),
    "wire":   (20, 60, 220),
    "used":   (210, 20, 20),
}

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"


def statements(path):
    """Routing statements of every regular net, by net."""
    text = open(path).read()
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    nets = {}
    for entry in re.split(r"\n\s*- ", body)[1:]:
        name = entry.split()[0]
        found = re.search(r"\+\s*ROUTED\b(.*)", entry, re.S)
        if not found:
            nets[name] = set()
            continue
        parts = re.split(r"\b(?:ROUTED|NEW)\b", "ROUTED" + found.group(1))
        nets[name] = {" ".join(part.replace(";", " ").split()) for part in parts[1:] if part.strip()}
    return nets


def path_points(statement):
    points = []
    x = y = None
    for match in re.finditer(POINT, statement):
        px, py = match.group(1), match.group(2)
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
    return points


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    start_path, final_path, used_path, picture = sys.argv[1:5]
    scale = float(sys.argv[5]) if len(sys.argv) > 5 else 1.5
    units, die, rows, cells = read_def(final_path)

    kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    masters = {master for _, master, _, _, _ in cells}
    lefs = [kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    lefs += [kit + "/sg13g2_sram/lef/%s.lef" % m for m in masters if m.startswith("RM_IHPSG13_")]
    sizes = read_sizes(lefs)

    width = int((die[2] - die[0]) / units / scale) + 1
    height = int((die[3] - die[1]) / units / scale) + 1
    pixels = bytearray(COLOURS["die"] * (width * height))

    def paint(x0, y0, x1, y1, colour):
        left = max(0, int(x0 / scale))
        right = min(width - 1, int(x1 / scale))
        bottom = max(0, int(y0 / scale))
        top = min(height - 1, int(y1 / scale))
        for y in range(bottom, top + 1):
            row = (height - 1 - y) * width
            for x in range(left, right + 1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for x, y, count, step in rows:
        paint(x / units, y / units, (x + count * step) / units, y / units + 3.78, COLOURS["core"])

    used = {row["instance"] for row in csv.DictReader(open(used_path))}
    if not used:
        sys.exit("eco_map: no spare used in " + used_path)
    places = {}
    for name, master, x, y, orient in cells:
        if master.startswith("sg13g2_fill_") or master.startswith("sg13g2_decap_"):
            continue
        if master not in sizes:
            sys.exit("eco_map: no size for " + master)
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x) / units, int(y) / units
        places[name] = (x, y, w, h)
        kind = "macro" if master.startswith("RM_IHPSG13_") else "spare" if name.startswith("spare_") else "logic"
        if name not in used:
            paint(x, y, x + w, y + h, COLOURS[kind])

    # New wires: statements of the final layout that the start lacks
    before = statements(start_path)
    after = statements(final_path)
    new = 0
    for name, parts in after.items():
        for statement in parts - before.get(name, set()):
            points = path_points(statement)
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                paint(min(ax, bx) / units - scale / 2, min(ay, by) / units - scale / 2,
                      max(ax, bx) / units + scale / 2, max(ay, by) / units + scale / 2, COLOURS["wire"])
            new += 1

    # Used spares last and enlarged
    missing = sorted(used - set(places))
    if missing:
        sys.exit("eco_map: used spares not in the layout: " + " ".join(missing))
    for name in used:
        x, y, w, h = places[name]
        grow = 2.5 * scale
        paint(x - grow, y - grow, x + w + grow, y + h + grow, COLOURS["used"])

    write_png(picture, width, height, pixels)
    print("eco_map: %s, %d x %d pixels at %.1f um, %d spares used, %d new wire statements" % (
        picture, width, height, scale, len(used), new))


if __name__ == "__main__":
    main()
