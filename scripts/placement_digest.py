#==============================================================================
# placement_digest.py : digest of every placed component of a DEF
#==============================================================================

import hashlib
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit("usage: placement_digest.py DEF [REFERENCE]")
def_path = sys.argv[1]
reference_path = sys.argv[2] if len(sys.argv) == 3 else None

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
DIGEST_LINE = re.compile(r"placement_digest [0-9a-f]{64} instances \d+")


def fail(message):
    print("FAIL placement      %s" % message)
    sys.exit(1)


#------------------------------------------------------------------------------
# COMPONENTS section
#------------------------------------------------------------------------------

try:
    with open(def_path) as source:
        lines = source.read().split("\n")
except (OSError, UnicodeDecodeError) as error:
    fail("cannot read %s: %s" % (def_path, error))

header = None
for number, line in enumerate(lines, 1):
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        header = number
        break
if header is None:
    fail("%s has no COMPONENTS section" % def_path)
if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
    fail("%s line %d: unparsed header '%s'" % (def_path, header, line.strip()))
declared = int(words[1])

# A statement can run over several lines, so words are gathered up to the ';'
statements = []
words, first = [], None
for number in range(header + 1, len(lines) + 1):
    line = lines[number - 1]
    if line.split()[:2] == ["END", "COMPONENTS"]:
        if words:
            fail("%s line %d: component statement without ';'" % (def_path, first))
        break
    for word in line.split():
        if not words:
            first = number
        if word == ";":
            statements.append((first, words))
            words = []
        else:
            words.append(word)
else:
    fail("%s has no END COMPONENTS" % def_path)

#------------------------------------------------------------------------------
# Placement of each component
#------------------------------------------------------------------------------

placements = []
names = set()
for number, words in statements:
    where = "%s line %d" % (def_path, number)
    if len(words) < 3 or words[0] != "-" or words[2].startswith(("+", "(")):
        fail("%s: unparsed component '%s'" % (where, " ".join(words)))
    name, master = words[1], words[2]
    if name in names:
        fail("%s: component %s given twice" % (where, name))
    names.add(name)

    location = None
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            fail("%s: unparsed component '%s'" % (where, " ".join(words)))
        keyword = words[index + 1]
        index += 2
        if keyword in PLACEMENTS:
            point = words[index:index + 5]
            if location or len(point) < 5 or point[0] != "(" or point[3] != ")" \
               or not re.fullmatch(r"-?\d+", point[1]) or not re.fullmatch(r"-?\d+", point[2]) \
               or point[4] not in ORIENTATIONS:
                fail("%s: unparsed placement of %s '%s'" % (where, name, " ".join(words)))
            location = (point[1], point[2], point[4])
            index += 5
        elif keyword == "UNPLACED":
            fail("%s: component %s is unplaced" % (where, name))
        else:
            while index < len(words) and words[index] != "+":
                index += 1
    if location is None:
        fail("%s: component %s has no placement" % (where, name))
    placements.append("%s %s %s %s %s" % ((name, master) + location))

if len(placements) != declared:
    fail("%s: COMPONENTS %d in the header, %d in the section" % (def_path, declared, len(placements)))

#------------------------------------------------------------------------------
# Digest
#------------------------------------------------------------------------------

# Each sorted line ends in a newline, so the digest equals that of
# LC_ALL=C sort | sha256sum over the same lines
text = "".join(line + "\n" for line in sorted(placements))
result = "placement_digest %s instances %d" % (hashlib.sha256(text.encode()).hexdigest(), len(placements))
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
    print("PASS placement      %s equals %s" % (def_path, reference_path))
else:
    fail("%s differs from %s (%s)" % (def_path, reference_path, entries[0]))
