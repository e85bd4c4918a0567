#!/usr/bin/env python3
#==============================================================================
# cell_map.py : picture of logic, decap and spare cells
#==============================================================================
"""Usage: cell_map.py LAYOUT.def PICTURE.png [UM_PER_PIXEL]"""

import re
import struct
import sys
import zlib

COLOURS = {
    "die":    (255, 255, 255),
    "core":   (236, 236, 236),
    "macro":  (70, 70, 90),
    "logic":  (160, 160, 160),
    "decap":  (40, 150, 60),
    "spare":  (220, 30, 30),
}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    rows = [(int(x), int(y), int(n), int(step)) for x, y, n, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cells = re.findall(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section)
    if not cells:
        sys.exit("cell_map: no placed components in " + path)
    return units, die, rows, cells


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
                name = None
    return sizes


def kind_of(name, master):
    if master.startswith("RM_IHPSG13_"):
        return "macro"
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if master.startswith("sg13g2_fill_"):
        return None
    if name.startswith("spare_"):
        return "spare"
    return "logic"


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
    units, die, rows, cells = read_def(sys.argv[1])

    import os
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

    # Spares last and enlarged, so that a cluster shows at any scale
    counts = {}
    order = {"macro": 0, "logic": 1, "decap": 2, "spare": 3}
    placed = []
    for name, master, x, y, orient in cells:
        kind = kind_of(name, master)
        if kind is None:
            continue
        if master not in sizes:
            sys.exit("cell_map: no size for " + master)
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        placed.append((order[kind], kind, int(x) / units, int(y) / units, w, h))
        counts[kind] = counts.get(kind, 0) + 1
    for _, kind, x, y, w, h in sorted(placed, key=lambda item: item[0]):
        grow = 2 * scale if kind == "spare" else 0.0
        paint(x - grow, y - grow, x + w + grow, y + h + grow, COLOURS[kind])

    write_png(sys.argv[2], width, height, pixels)
    print("cell_map: %s, %d x %d pixels at %.1f um, %s" % (
        sys.argv[2], width, height, scale, ", ".join("%s %d" % item for item in sorted(counts.items()))))


if __name__ == "__main__":
    main()
