#==============================================================================
# eco_wires.py : hold or splice the wires of a metal-only change
#==============================================================================
#
#   eco_wires.py hold EDITED.def CHANGED_NETS HELD.def
#   eco_wires.py splice EDITED.def ROUTED.def CHANGED_NETS OUT.def
#
# hold writes a copy in which every routed net that the change leaves alone
# keeps its wires as special wires, so that both routers take them as fixed.
# Released too, the nets beside the remaining violations rerouted into ten
# thousand shorts. splice puts the wires that the router gave the changed
# nets into the edited design, whose other wires stay exactly as released.

import re
import sys

WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200,
         "TopMetal1": 1640, "TopMetal2": 2000}

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"


def sections(path):
    """The DEF as text before NETS, the net entries, and the text after."""
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    head = text[:start + 1]
    body = text[start + 1:end + 1]
    tail = text[end + 1:]
    lines = body.split("\n")
    entries = []
    current = []
    for line in lines[1:]:
        if line.lstrip().startswith("- "):
            if current:
                entries.append("\n".join(current))
            current = [line]
        elif current:
            current.append(line)
    if current:
        entries.append("\n".join(current))
    entries = [entry for entry in entries if entry.strip()]
    declared = int(re.match(r"NETS\s+(\d+)", lines[0]).group(1))
    if declared != len(entries):
        sys.exit(f"eco_wires: {path} declares {declared} nets and holds {len(entries)}")
    return head, entries, tail


def net_name(entry):
    return entry.split()[1]


def split_routing(entry):
    """The connections of a net entry, and its routing statements."""
    match = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", entry)
    if not match:
        return entry.rstrip().rstrip(";").rstrip(), ""
    connections = entry[:match.start()].rstrip()
    routing = entry[match.start():]
    routing = re.sub(r"\+\s*USE\s+\w+", "", routing)
    routing = routing.rstrip().rstrip(";")
    return connections, routing


def special_wires(routing):
    """Regular routing statements as special wiring of the same shapes."""
    out = []
    for statement in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", routing)[1:]:
        statement = statement.strip().lstrip("+").strip()
        if not statement:
            continue
        statement = re.sub(r"\bTAPER(RULE\s+\S+)?\b", "", statement)
        layer = statement.split()[0]
        points = []
        x = y = None
        rest = statement[len(layer):]
        extensions = []
        for match in re.finditer(POINT, rest):
            px, py = match.group(1), match.group(2)
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
            extensions.append(match.group(3))
        tail = re.sub(POINT, "", rest).strip()
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if rect:
            dx1, dy1, dx2, dy2 = map(int, rect.groups())
            x0, y0 = points[0]
            # A special rectangle needs one even side, so an odd one is given
            # as two that overlap, each with an even side of its own
            ax, ay = x0 + dx1, y0 + dy1
            bx, by = x0 + dx2, y0 + dy2
            if (bx - ax) % 2 and (by - ay) % 2:
                if by - ay >= 10:
                    out.append(f"+ RECT {layer} ( {ax} {ay} ) ( {bx} {by - 5} )")
                    out.append(f"+ RECT {layer} ( {ax} {by - 10} ) ( {bx} {by} )")
                elif bx - ax >= 10:
                    out.append(f"+ RECT {layer} ( {ax} {ay} ) ( {bx - 5} {by} )")
                    out.append(f"+ RECT {layer} ( {bx - 10} {ay} ) ( {bx} {by} )")
                else:
                    out.append(f"+ RECT {layer} ( {ax} {ay} ) ( {bx + 5} {by} )")
            else:
                out.append(f"+ RECT {layer} ( {ax} {ay} ) ( {bx} {by} )")
            continue
        via = tail.split()[0] if tail.split() else ""
        if via and via != "RECT":
            x0, y0 = points[0]
            out.append(f"NEW {layer} 0 ( {x0} {y0} ) {via}")
            if len(points) > 1:
                sys.exit(f"eco_wires: unparsed statement {statement}")
            continue
        if len(points) == 1:
            continue
        # A special path is read with ends extended by half its width, as a
        # regular one is, so the points stay as they are
        # An end with its own extension keeps it
        def point(index):
            px, py = points[index]
            extension = extensions[index]
            return f"( {px} {py} {extension} )" if extension is not None else f"( {px} {py} )"
        for index in range(len(points) - 1):
            (ax, ay), (bx, by) = points[index], points[index + 1]
            if ax != bx and ay != by:
                sys.exit(f"eco_wires: diagonal segment in {statement}")
            out.append(f"NEW {layer} {WIDTH[layer]} {point(index)} {point(index + 1)}")
    if not out:
        return ""
    first = out[0]
    if first.startswith("NEW "):
        out[0] = "+ ROUTED " + first[4:]
    text = "\n      ".join(out)
    return text


def read_names(path):
    return {line.strip() for line in open(path) if line.strip()}


def hold(edited, changed_path, held):
    head, entries, tail = sections(edited)
    changed = read_names(changed_path)
    nets = []
    special = []
    for entry in entries:
        name = net_name(entry)
        connections, routing = split_routing(entry)
        if name in changed or not routing:
            nets.append(entry)
            continue
        nets.append(connections + " + USE SIGNAL ;")
        wires = special_wires(routing)
        if wires:
            # Each held wire group is its own special net entry of the same name
            routed = wires.split("\n      ")
            paths = [line for line in routed if not line.startswith("+ RECT")]
            rects = [line for line in routed if line.startswith("+ RECT")]
            if paths and not paths[0].startswith("+ ROUTED"):
                paths[0] = "+ ROUTED " + paths[0][4:]
            body = "\n      ".join(paths + rects)
            special.append(f"    - {name}\n      {body} + USE SIGNAL ;")
    out = head + f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\n" + tail
    match = re.search(r"\nSPECIALNETS\s+(\d+)\s*;", out)
    count = int(match.group(1)) + len(special)
    out = out[:match.start()] + f"\nSPECIALNETS {count} ;" + out[match.end():]
    end = out.index("\nEND SPECIALNETS")
    out = out[:end] + "\n" + "\n".join(special) + out[end:]
    open(held, "w").write(out)
    print(f"eco_wires: {len(special)} nets held as special wires, {len(changed)} changed nets left to route")


def splice(edited, routed, changed_path, out_path):
    head, entries, tail = sections(edited)
    _, routed_entries, _ = sections(routed)
    changed = read_names(changed_path)
    wires = {}
    for entry in routed_entries:
        name = net_name(entry)
        if name in changed:
            wires[name] = entry
    missing = sorted(changed - set(wires))
    if missing:
        sys.exit(f"eco_wires: changed nets not in the routed design: {' '.join(missing[:10])}")
    nets = [wires.get(net_name(entry), entry) for entry in entries]
    open(out_path, "w").write(head + f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\n" + tail)
    print(f"eco_wires: wires of {len(wires)} changed nets spliced in")



if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit(__doc__ if __doc__ else "eco_wires: see the file's head")
