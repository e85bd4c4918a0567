#==============================================================================
# spares_fault.py : copy of a DEF with one spare removed or connected
#==============================================================================

import re
import sys

usage = "spares_fault.py remove DEF COPY INSTANCE | connect DEF COPY INSTANCE PIN"
if len(sys.argv) < 5 or sys.argv[1] not in ("remove", "connect"):
    sys.exit(usage)
fault, def_path, copy_path, instance = sys.argv[1:5]
if fault == "connect" and len(sys.argv) != 6:
    sys.exit(usage)

with open(def_path) as source:
    text = source.read()


def pin_pattern(pin):
    return re.compile(r" \( %s %s \)" % (re.escape(instance), pin))


# Component entry, and the sections after it
start = text.find("\nCOMPONENTS ")
end = text.find("\nEND COMPONENTS", start)
if start < 0 or end < 0:
    sys.exit("%s has no COMPONENTS section" % def_path)
components = text[start:end]
entry = re.search(r"\n    - %s \S+ [^;]*;" % re.escape(instance), components)
if not entry:
    sys.exit("%s has no component %s" % (def_path, instance))
head, tail = text[:end], text[end:]

if fault == "remove":

    # Component and its count
    components = components[:entry.start()] + components[entry.end():]
    count = int(re.match(r"\nCOMPONENTS (\d+) ;", components).group(1))
    components = components.replace("COMPONENTS %d ;" % count, "COMPONENTS %d ;" % (count - 1), 1)
    head = text[:start] + components

    # Its pins in every net
    tail, pins = pin_pattern(r"\S+").subn("", tail)
    print("%s: removed %s and %d net pins" % (copy_path, instance, pins))

else:
    pin = sys.argv[5]
    tail = pin_pattern(re.escape(pin)).sub("", tail)

    # First signal net of three pins or more, no port and no spare, so a
    # driver with two loads or more
    nets_start = tail.find("\nNETS ")
    nets_end = tail.find("\nEND NETS", nets_start)
    if nets_start < 0 or nets_end < 0:
        sys.exit("%s has no NETS section" % def_path)
    chosen = None
    for net in re.finditer(r"\n    - (\S+)([^;]*);", tail[nets_start:nets_end]):
        name, body = net.group(1), net.group(2)
        connections = body.split("+")[0]
        if name.startswith("spare_") or "( PIN " in connections or re.search(r"\+ USE (?!SIGNAL)", body):
            continue
        if connections.count("(") >= 3:
            chosen = net
            break
    if chosen is None:
        sys.exit("%s has no signal net with two loads" % def_path)
    insert = nets_start + chosen.start(2)
    tail = tail[:insert] + " ( %s %s )" % (instance, pin) + tail[insert:]
    print("%s: connected %s/%s to %s, which held %d pins" %
          (copy_path, instance, pin, chosen.group(1), chosen.group(2).split("+")[0].count("(")))

with open(copy_path, "w") as copy:
    copy.write(head + tail)
