#==============================================================================
# wiring_digest.py : digest of every wire and via of a DEF
#==============================================================================

import hashlib
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: wiring_digest.py DEF [REFERENCE]")
def_path = sys.argv[1]
reference_path = sys.argv[2] if len(sys.argv) == 3 else None

NUMBER       = re.compile(r"-?\d+")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES     = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
USES         = {"ANALOG", "CLOCK", "GROUND", "POWER", "RESET", "SCAN", "SIGNAL", "TIEOFF"}
SHAPES       = {"RING", "PADRING", "BLOCKRING", "STRIPE", "FOLLOWPIN", "IOWIRE", "COREWIRE", "BLOCKWIRE",
                "BLOCKAGEWIRE", "FILLWIRE", "FILLWIREOPC", "DRCFILL"}
SECTIONS     = {"VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"}
DIGEST_LINE  = re.compile(r"wiring_digest [0-9a-f]{64} nets \d+ segments \d+ vias \d+")


def fail(message):
    print("FAIL wiring         %s" % message)
    sys.exit(1)


class Unparsed(Exception):
    pass


#------------------------------------------------------------------------------
# Sections
#------------------------------------------------------------------------------

try:
    with open(def_path) as source:
        lines = source.read().split("\n")
except (OSError, UnicodeDecodeError) as error:
    fail("cannot read %s: %s" % (def_path, error))

headers = {name: [] for name in SECTIONS}
ends = {name: [] for name in SECTIONS}
for number, line in enumerate(lines, 1):
    words = line.split(None, 2)
    if not words:
        continue
    if words[0] in SECTIONS:
        headers[words[0]].append(number)
    elif words[0] == "END" and len(words) == 2 and words[1] in SECTIONS:
        ends[words[1]].append(number)


def statements(name, required):
    """Statements of a section as (line, words), each gathered up to its ';'."""
    if not headers[name] and not ends[name] and not required:
        return []
    if len(headers[name]) != 1 or len(ends[name]) != 1 or ends[name][0] < headers[name][0]:
        fail("%s has %d %s headers and %d END %s lines" % (def_path, len(headers[name]), name, len(ends[name]), name))
    header, end = headers[name][0], ends[name][0]
    words = lines[header - 1].split()
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        fail("%s line %d: unparsed header '%s'" % (def_path, header, lines[header - 1].strip()))
    declared = int(words[1])

    result = []
    words, first = [], None
    for number in range(header + 1, end):
        for word in lines[number - 1].split():
            if not words:
                first = number
            if word == ";":
                result.append((first, words))
                words = []
            else:
                words.append(word)
    if words:
        fail("%s line %d: %s statement without ';'" % (def_path, first, name))
    if len(result) != declared:
        fail("%s: %s %d in the header, %d in the section" % (def_path, name, declared, len(result)))
    return result


#------------------------------------------------------------------------------
# Routing of one net
#------------------------------------------------------------------------------

# Each wire, via and patch becomes one line that names its net and holds
# absolute coordinates, so the sorted lines do not depend on the order or
# layout of the statements. A wire's two ends are sorted, as the direction
# in which a segment was written does not change the metal.

def number_at(words, index):
    if index >= len(words) or not NUMBER.fullmatch(words[index]):
        raise Unparsed("number expected at word %d" % (index + 1))
    return str(int(words[index]))


def point_at(words, index, last):
    """Point '( x y [ext] )' at index, with '*' taken from the last point."""
    if index + 3 >= len(words) or words[index] != "(":
        raise Unparsed("point expected at word %d" % (index + 1))
    coordinates = []
    for offset, previous in ((1, last[0] if last else None), (2, last[1] if last else None)):
        word = words[index + offset]
        if word == "*":
            if previous is None:
                raise Unparsed("'*' without a previous point at word %d" % (index + offset + 1))
            coordinates.append(previous)
        else:
            coordinates.append(number_at(words, index + offset))
    if words[index + 3] == ")":
        return (coordinates[0], coordinates[1], ""), index + 4
    extension = number_at(words, index + 3)
    if index + 4 >= len(words) or words[index + 4] != ")":
        raise Unparsed("')' expected at word %d" % (index + 5))
    return (coordinates[0], coordinates[1], extension), index + 5


def text_of(point):
    return "%s %s" % point[:2] + (" ext %s" % point[2] if point[2] else "")


def routing_points(words, index, label, special, shapes, counts):
    current = None
    mask = ""
    emitted = False
    while index < len(words):
        word = words[index]
        if word in ("NEW", "+"):
            break
        if word == "(":
            point, index = point_at(words, index, current)
            if current is not None:
                ends = sorted((current, point))
                shapes.append("%s wire %s %s%s" % (label, text_of(ends[0]), text_of(ends[1]), mask))
                counts[0] += 1
                emitted = True
            current, mask = point, ""
            continue
        if current is None:
            raise Unparsed("routing must start with a point at word %d" % (index + 1))
        if word == "MASK":
            mask = " mask %s" % number_at(words, index + 1)
            index += 2
        elif word == "RECT":
            if index + 6 >= len(words) or words[index + 1] != "(" or words[index + 6] != ")":
                raise Unparsed("RECT ( dx1 dy1 dx2 dy2 ) expected at word %d" % (index + 1))
            offsets = [int(number_at(words, index + offset)) for offset in range(2, 6)]
            x, y = int(current[0]), int(current[1])
            box = (min(x + offsets[0], x + offsets[2]), min(y + offsets[1], y + offsets[3]),
                   max(x + offsets[0], x + offsets[2]), max(y + offsets[1], y + offsets[3]))
            shapes.append("%s rect %d %d %d %d%s" % ((label,) + box + (mask,)))
            counts[0] += 1
            emitted = True
            mask = ""
            index += 7
        elif word == "VIRTUAL":
            current, index = point_at(words, index + 1, current)
            shapes.append("%s virtual %s" % (label, text_of(current)))
            mask = ""
        else:
            name = word
            index += 1
            orientation = "N"
            if index < len(words) and words[index] in ORIENTATIONS:
                orientation = words[index]
                index += 1
            array = ""
            if special and index < len(words) and words[index] == "DO":
                if index + 6 >= len(words) or words[index + 2] != "BY" or words[index + 4] != "STEP":
                    raise Unparsed("via array DO x BY y STEP dx dy expected at word %d" % (index + 1))
                array = " do %s by %s step %s %s" % tuple(number_at(words, index + offset) for offset in (1, 3, 5, 6))
                index += 7
            shapes.append("%s via %s %s %s %s%s%s" % (label, name, orientation, current[0], current[1], array, mask))
            counts[1] += 1
            emitted = True
            mask = ""
            # A path may go on past the via, on the via's other layer, which
            # only the LEF names. The via name then stands for that layer.
            label = "%s %s" % (label, name)
    if current is None:
        raise Unparsed("wiring without points at word %d" % (index + 1))
    if not emitted:
        shapes.append("%s point %s%s" % (label, text_of(current), mask))
        counts[0] += 1
    return index


def wiring(words, index, prefix, status, special, shapes, counts):
    first = True
    while True:
        if not first:
            if index >= len(words) or words[index] != "NEW":
                return index
            index += 1
        first = False
        if index >= len(words) or words[index] in ("(", ")", "+", "NEW", "*"):
            raise Unparsed("layer expected at word %d" % (index + 1))
        attributes = [status, words[index]]
        index += 1
        if special:
            attributes.append(number_at(words, index))
            index += 1
            while index + 2 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE"):
                value = words[index + 2]
                if (words[index + 1] == "SHAPE" and value not in SHAPES) or \
                   (words[index + 1] == "STYLE" and not NUMBER.fullmatch(value)):
                    raise Unparsed("unknown %s %s" % (words[index + 1], value))
                attributes += [words[index + 1], value]
                index += 3
        else:
            if index < len(words) and words[index] == "TAPER":
                attributes.append("TAPER")
                index += 1
            elif index < len(words) and words[index] == "TAPERRULE":
                if index + 1 >= len(words):
                    raise Unparsed("TAPERRULE without a rule")
                attributes += ["TAPERRULE", words[index + 1]]
                index += 2
            if index < len(words) and words[index] == "STYLE":
                attributes += ["STYLE", number_at(words, index + 1)]
                index += 2
        label = "%s %s" % (prefix, " ".join(attributes))
        index = routing_points(words, index, label, special, shapes, counts)


def net_lines(section, number, words, shapes, counts):
    """Adds the lines of one net to shapes and returns its name."""
    special = section == "SPECIALNETS"
    if len(words) < 2 or words[0] != "-" or words[1] in ("(", ")", "+", "*"):
        raise Unparsed("no net name")
    name = words[1]
    prefix = "%s %s" % (section, name)
    index = 2

    # Connections
    while index < len(words) and words[index] == "(":
        if index + 3 < len(words) and words[index + 3] == ")":
            index += 4
        elif index + 5 < len(words) and words[index + 3:index + 5] == ["+", "SYNTHESIZED"] and words[index + 5] == ")":
            index += 6
        else:
            raise Unparsed("connection ( component pin ) expected at word %d" % (index + 1))

    attributes = []
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise Unparsed("'+' expected at word %d" % (index + 1))
        keyword = words[index + 1]
        index += 2
        if keyword in STATUSES:
            index = wiring(words, index, prefix, keyword, special, shapes, counts)
        elif keyword == "SHIELD" and special:
            if index >= len(words):
                raise Unparsed("SHIELD without a net")
            index = wiring(words, index + 1, prefix, "SHIELD " + words[index], special, shapes, counts)
        elif keyword == "USE":
            if index >= len(words) or words[index] not in USES:
                raise Unparsed("unknown USE at word %d" % (index + 1))
            attributes.append("USE " + words[index])
            index += 1
        elif keyword == "NONDEFAULTRULE" and not special:
            if index >= len(words):
                raise Unparsed("NONDEFAULTRULE without a rule")
            attributes.append("NONDEFAULTRULE " + words[index])
            index += 1
        else:
            raise Unparsed("'+ %s' is not read by this digest" % keyword)
    shapes.append("%s net %s" % (prefix, " ".join(sorted(attributes))))
    return name


#------------------------------------------------------------------------------
# Nets, and the vias and rules that their wiring names
#------------------------------------------------------------------------------

shapes = []
counts = [0, 0]
nets = 0
for section in ("SPECIALNETS", "NETS"):
    names = set()
    for number, words in statements(section, True):
        try:
            name = net_lines(section, number, words, shapes, counts)
        except Unparsed as error:
            fail("%s line %d: unparsed %s statement (%s): '%s'" % (def_path, number, section, error, " ".join(words[:24])))
        if name in names:
            fail("%s line %d: net %s given twice in %s" % (def_path, number, name, section))
        names.add(name)
        nets += 1

# Vias and rules defined in the DEF are kept as written, a word apart
for section in ("VIAS", "NONDEFAULTRULES"):
    names = set()
    for number, words in statements(section, False):
        if len(words) < 2 or words[0] != "-" or words[1] in ("(", ")", "+") or words[1] in names:
            fail("%s line %d: unparsed %s statement '%s'" % (def_path, number, section, " ".join(words[:24])))
        names.add(words[1])
        shapes.append("%s %s" % (section, " ".join(words[1:])))

#------------------------------------------------------------------------------
# Digest
#------------------------------------------------------------------------------

# Each sorted line ends in a newline, so the digest equals that of
# LC_ALL=C sort | sha256sum over the same lines
text = "".join(line + "\n" for line in sorted(shapes))
result = "wiring_digest %s nets %d segments %d vias %d" % (hashlib.sha256(text.encode()).hexdigest(), nets, counts[0], counts[1])
print(result)
if reference_path is None:
    sys.exit(0)

try:
    with open(reference_path) as source:
        entries = [line.strip() for line in source if line.strip() and not line.startswith("#")]
except OSError as error:
    fail("cannot read reference %s: %s" % (reference_path, error))
if len(entries) != 1 or not DIGEST_LINE.fullmatch(entries[0]):
    fail("reference %s holds no single digest line" % reference_path)

if entries[0] == result:
    print("PASS wiring         %s equals %s" % (def_path, reference_path))
else:
    fail("%s differs from %s (%s)" % (def_path, reference_path, entries[0]))
