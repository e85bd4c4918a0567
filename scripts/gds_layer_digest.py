#==============================================================================
# gds_layer_digest.py : digest of every layer of a GDS, flattened
#==============================================================================

import collections
import hashlib
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as tree
from concurrent import futures
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

PROCESSES = 4
GENERATOR = "scripts/gds_layer_digest.py"

Layer = collections.namedtuple("Layer", "shapes texts area digest")

TABLE_HEADER = re.compile(r"gds_layers top (\S+) dbu (\S+) layers (\d+)")
TABLE_LAYER  = re.compile(r"layer +(\S+) +(\d+)/(\d+) +(\d+) +(\d+) +(\d+\.\d{6}) +([0-9a-f]{64})")


class DigestError(Exception):
    pass


#------------------------------------------------------------------------------
# Layer names from the kit's layer properties
#------------------------------------------------------------------------------

def layer_names(properties_path):
    try:
        entries = list(tree.parse(properties_path).getroot().iter("properties"))
    except (OSError, tree.ParseError) as error:
        raise DigestError("layer properties %s: %s" % (properties_path, error))
    names = {}
    for entry in entries:
        name = entry.findtext("name", "").strip()
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise DigestError("layer properties %s name no layer" % properties_path)
    return names


#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise DigestError("%s does not exist" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DigestError("%s: %s" % (path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError("%s has %d top cells (%s)" % (path, len(tops), " ".join(top.name for top in tops)))
    if tops[0].bbox().empty():
        raise DigestError("%s holds no drawn shape" % path)
    return layout, tops[0]


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


def largest_first(layout, top, keys):
    """Keys with most shapes first, counted through one level of instances,
    so that the last layer does not run alone."""
    uses = collections.Counter()
    for instance in top.each_inst():
        uses[instance.cell_index] += instance.size()

    def count(key):
        index = layout.find_layer(*key)
        if index is None:
            return 0
        return top.shapes(index).size() + sum(layout.cell(cell).shapes(index).size() * number for cell, number in uses.items())

    return sorted(keys, key=count, reverse=True)


#------------------------------------------------------------------------------
# Digest of one layer
#------------------------------------------------------------------------------

# The shapes of the whole hierarchy are flattened and merged, and the merged
# polygons are hashed in sorted order, in database units. Holes are sorted
# too, so the digest depends on the drawn area only and never on the cells,
# the order of shapes or how an area was cut into shapes. Texts count by
# string and position.

def digest_layer(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return Layer(0, 0, 0, hashlib.sha256().hexdigest())
    try:
        iterator = top.begin_shapes_rec(index)
        region = db.Region(iterator)
        shapes = region.count()
        merged = region.merged()
        area = merged.area()
        polygons = []
        for polygon in merged.each():
            text = str(polygon)
            if text.endswith(" props={}"):
                text = text[:-9]
            hull, *holes = text.split("/")
            polygons.append("/".join([hull] + sorted(holes)))
        texts = sorted("text %r %d %d" % (text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())
    except (RuntimeError, MemoryError) as error:
        raise DigestError("layer %d/%d: %s" % (key + (str(error).splitlines()[0],)))
    polygons.sort()
    digest = hashlib.sha256()
    for line in polygons + texts:
        digest.update(line.encode() + b"\n")
    return Layer(shapes, len(texts), area, digest.hexdigest())


def parallel(function, keys):
    """function(key) for each key, in forked processes that inherit the layouts."""
    with futures.ProcessPoolExecutor(PROCESSES, mp_context=multiprocessing.get_context("fork")) as pool:
        return list(pool.map(function, keys))


#------------------------------------------------------------------------------
# Table
#------------------------------------------------------------------------------

def table_text(gds_path, command, layout, top, names, layers):
    """Table of the non-empty layers, from layers as {key: Layer}."""
    with open(gds_path, "rb") as source:
        file_digest = hashlib.sha256(source.read()).hexdigest()
    kept = sorted(key for key, layer in layers.items() if layer.shapes or layer.texts)
    rows = ["# Generated by %s from %s, do not edit" % (GENERATOR, gds_path),
            "# %s" % command,
            "# sha256 of %s: %s" % (gds_path, file_digest),
            "gds_layers top %s dbu %s layers %d" % (top.name, repr(layout.dbu), len(kept)),
            "#     %-20s %-8s %9s %7s %16s  %s" % ("name", "layer", "shapes", "texts", "area_um2", "sha256")]
    for key in kept:
        layer = layers[key]
        rows.append("layer %-20s %-8s %9d %7d %16.6f  %s" % (names.get(key, "unnamed"), "%d/%d" % key, layer.shapes, layer.texts,
                                                            layer.area * layout.dbu ** 2, layer.digest))
    return "".join(row + "\n" for row in rows)


def read_table(path):
    """Header as (top, dbu) and rows as {key: (name, shapes, texts, area_um2, digest)}."""
    try:
        with open(path) as source:
            lines = [line.rstrip("\n") for line in source]
    except (OSError, UnicodeDecodeError) as error:
        raise DigestError("cannot read table %s: %s" % (path, error))
    if not lines or not lines[0].startswith("# Generated by %s " % GENERATOR):
        raise DigestError("%s does not begin as a table of %s" % (path, GENERATOR))
    header, rows = None, {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = TABLE_LAYER.fullmatch(line.strip())
        if match:
            key = (int(match.group(2)), int(match.group(3)))
            if key in rows:
                raise DigestError("%s line %d: layer %d/%d given twice" % ((path, number) + key))
            rows[key] = (match.group(1), int(match.group(4)), int(match.group(5)), float(match.group(6)), match.group(7))
            continue
        match = TABLE_HEADER.fullmatch(line.strip())
        if match and header is None:
            header = (match.group(1), float(match.group(2)), int(match.group(3)))
            continue
        raise DigestError("%s line %d: unparsed line '%s'" % (path, number, line.strip()))
    if header is None:
        raise DigestError("%s has no gds_layers line" % path)
    if header[2] != len(rows):
        raise DigestError("%s: %d layers in the gds_layers line, %d in the table" % (path, header[2], len(rows)))
    return header[:2], rows


#------------------------------------------------------------------------------
# Table of one GDS
#------------------------------------------------------------------------------

def fail(message):
    print("FAIL layers         %s" % message)
    sys.exit(1)


def work(key):
    return digest_layer(work_layout, work_top, key)


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: gds_layer_digest.py GDS LAYER_PROPERTIES [TABLE]")
    gds_path, properties_path = sys.argv[1:3]
    table_path = sys.argv[3] if len(sys.argv) == 4 else None

    try:
        names = layer_names(properties_path)
        start = time.time()
        work_layout, work_top = read_layout(gds_path)
        read_time = time.time() - start

        start = time.time()
        keys = largest_first(work_layout, work_top, layer_keys(work_layout))
        layers = dict(zip(keys, parallel(work, keys)))
        digest_time = time.time() - start
    except (DigestError, BrokenProcessPool) as error:
        fail(str(error) or "a digest process ended without a result")
    command = " ".join(["$PYTHON_EXE", GENERATOR] + sys.argv[1:])
    if os.environ.get("PDK_ROOT"):
        command = command.replace(os.environ["PDK_ROOT"].rstrip("/") + "/", "$PDK_ROOT/")
    text = table_text(gds_path, command, work_layout, work_top, names, layers)

    if table_path is None:
        sys.stdout.write(text)
        sys.exit(0)
    with open(table_path + ".next", "w") as table:
        table.write(text)
    os.replace(table_path + ".next", table_path)
    print("wrote %s: %d layers of %s, read %.1f s, digest %.1f s, %d processes"
          % (table_path, sum(1 for line in text.split("\n") if line.startswith("layer ")), gds_path, read_time, digest_time, PROCESSES))
