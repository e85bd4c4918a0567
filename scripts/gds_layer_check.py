#==============================================================================
# gds_layer_check.py : layer digests of a GDS held to a committed table
#==============================================================================

# The digests are those of gds_layer_digest.py, and every row must equal the
# table's: name, shapes, texts, area and digest of each layer, the top cell
# and the database unit. The table's comment lines, the sha256 of the GDS
# file among them, are not compared, since the file holds the time of its
# writing. NEW_TABLE, when given, receives the table of the GDS.

import os
import sys
import tempfile
from concurrent.futures.process import BrokenProcessPool

# The checkout stays without a bytecode folder
sys.dont_write_bytecode = True

import gds_layer_digest as digests  # noqa: E402


def fail(message):
    print("FAIL layers         %s" % message)
    sys.exit(1)


def work(key):
    return digests.digest_layer(work_layout, work_top, key)


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: gds_layer_check.py GDS LAYER_PROPERTIES TABLE [NEW_TABLE]")
    gds_path, properties_path, table_path = sys.argv[1:4]
    new_path = sys.argv[4] if len(sys.argv) == 5 else None

    try:
        (table_top, table_dbu), table = digests.read_table(table_path)
        names = digests.layer_names(properties_path)
        work_layout, work_top = digests.read_layout(gds_path)
        keys = digests.largest_first(work_layout, work_top, digests.layer_keys(work_layout))
        layers = dict(zip(keys, digests.parallel(work, keys)))
    except (digests.DigestError, BrokenProcessPool) as error:
        fail(str(error) or "a digest process ended without a result")
    command = " ".join(["$PYTHON_EXE", digests.GENERATOR, gds_path, properties_path])
    text = digests.table_text(gds_path, command, work_layout, work_top, names, layers)

    #--------------------------------------------------------------------------
    # Rows of the GDS against the table
    #--------------------------------------------------------------------------

    # The GDS's table is read back as the committed one is, so both sides
    # hold the same printed values
    if new_path:
        with open(new_path, "w") as table_file:
            table_file.write(text)
    else:
        with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as table_file:
            table_file.write(text)
    try:
        (new_top, new_dbu), rows = digests.read_table(table_file.name)
    except digests.DigestError as error:
        fail(str(error))
    finally:
        if not new_path:
            os.remove(table_file.name)

    problems = []
    if new_top != table_top:
        problems.append("top cell %s, table %s" % (new_top, table_top))
    if new_dbu != table_dbu:
        problems.append("dbu %g, table %g" % (new_dbu, table_dbu))
    fields = ("name", "shapes", "texts", "area", "digest")
    differing = []
    for key in sorted(set(table) | set(rows)):
        label = "%s %d/%d" % (((rows.get(key) or table.get(key))[0],) + key)
        if key not in rows:
            differing.append("%s (removed)" % label)
        elif key not in table:
            differing.append("%s (added)" % label)
        elif rows[key] != table[key]:
            differing.append("%s (%s)" % (label, " ".join(field for field, new, old in zip(fields, rows[key], table[key])
                                                          if new != old)))
    if differing:
        problems.append("%d of %d layers differ: %s" % (len(differing), len(set(table) | set(rows)), ", ".join(differing)))

    if problems:
        fail("%s differs from %s: %s" % (gds_path, table_path, "; ".join(problems)))
    print("PASS layers         %s equals %s (%d layers)" % (gds_path, table_path, len(rows)))
