#==============================================================================
# spares_fault.py : copy of a DEF with one spare removed or connected
#==============================================================================

import re
import sys

usage = ("spares_fault.py remove DEF COPY INSTANCE | connect DEF COPY INSTANCE PIN"
         " | remove-cluster DEF COPY CLUSTER | reclock DEF COPY INSTANCE REGISTER")
if len(sys.argv) < 5 or sys.argv[1] not in ("remove", "connect", "remove-cluster", "reclock"):
    sys.exit(usage)
fault, def_path, copy_path, instance = sys.argv[1:5]
if fault in ("connect", "reclock") and len(sys.argv) != 6:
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
head, tail = text[:end], text[end:]

# Every cell of a cluster, CLUSTER_KIND, and their pins in every net
if fault == "remove-cluster":
    entries = list(re.finditer(r"\n    - (%s_\S+) \S+ [^;]*;" % re.escape(instance), components))
    if not entries:
        sys.exit("%s has no component %s_*" % (def_path, instance))
    for entry in reversed(entries):
        components = components[:entry.start()] + components[entry.end():]
    count = int(re.match(r"\nCOMPONENTS (\d+) ;", components).group(1))
    components = components.replace("COMPONENTS %d ;" % count, "COMPONENTS %d ;" % (count - len(entries)), 1)
    tail, pins = re.subn(r" \( %s_\S+ \S+ \)" % re.escape(instance), "", tail)
    print("%s: removed the %d cells of %s and %d net pins" % (copy_path, len(entries), instance, pins))
    with open(copy_path, "w") as copy:
        copy.write(text[:start] + components + tail)
    sys.exit(0)

entry = re.search(r"\n    - %s \S+ [^;]*;" % re.escape(instance), components)
if not entry:
    sys.exit("%s has no component %s" % (def_path, instance))

# Clock pin of a flip-flop moved to the clock net of a register, the first
# whose name starts with REGISTER
if fault == "reclock":
    register = sys.argv[5]
    clock = pin_pattern("CLK")
    tail, moved = clock.subn("", tail)
    if moved != 1:
        sys.exit("%s has %d nets on %s CLK" % (def_path, moved, instance))
    found = re.search(r" \( %s\S* CLK \)" % re.escape(register), tail)
    if not found:
        sys.exit("%s has no register %s* with a clock pin" % (def_path, register))
    net_start = tail.rfind("\n    - ", 0, found.start())
    net = tail[net_start:].split()[1]
    tail = tail[:found.end()] + " ( %s CLK )" % instance + tail[found.end():]
    print("%s: moved %s/CLK to %s, the clock of %s" % (copy_path, instance, net, found.group(0).split()[1]))
    with open(copy_path, "w") as copy:
        copy.write(head + tail)
    sys.exit(0)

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
