#==============================================================================
# eco_wires.py : hold or splice the wires of a metal-only change
#==============================================================================
#
#   eco_wires.py hold EDITED.def CHANGED_NETS TAPS MACROS HELD.def CHOSEN
#   eco_wires.py splice EDITED.def ROUTED.def CHANGED_NETS CHOSEN OUT.def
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


#------------------------------------------------------------------------------
# Branches to pins that a net lost
#------------------------------------------------------------------------------

def read_trimmed(path):
    """Nets that lost one pin, with the box of that pin's cell."""
    trimmed = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 7:
            sys.exit(f"eco_wires: unparsed trimmed line {line.strip()}")
        trimmed.setdefault(words[0], []).append(tuple(map(int, words[3:])))
    return trimmed


def elements(routing):
    """Each statement of a regular routing as its segments, vias and patches,
    with the statement's text."""
    out = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        text = statement.strip().lstrip("+").strip()
        if not text:
            continue
        layer = text.split()[0]
        rest = text[len(layer):]
        path = []
        x = y = None
        for match in re.finditer(POINT, rest):
            px, py = match.group(1), match.group(2)
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            path.append((x, y))
        parts = []
        for a, b in zip(path, path[1:]):
            parts.append(("segment", layer, a, b))
        tail = re.sub(POINT, "", rest).strip().split()
        if tail and tail[0] == "RECT":
            parts.append(("patch", layer, path[0], path[0]))
        elif tail and re.match(r"Via(\d)", tail[0]):
            number = int(re.match(r"Via(\d)", tail[0]).group(1))
            parts.append(("via", f"Metal{number}", path[-1], path[-1]))
            parts.append(("via", f"Metal{number + 1}", path[-1], path[-1]))
        elif len(path) == 1:
            parts.append(("patch", layer, path[0], path[0]))
        out.append((text, parts))
    return out


def touches(part, layer, point):
    _, part_layer, a, b = part
    if part_layer != layer:
        return False
    return min(a[0], b[0]) <= point[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= point[1] <= max(a[1], b[1])


def trim_routing(name, routing, boxes):
    """The routing less each branch that ends on a pin in boxes, walked back
    from the pin's via to the first junction."""
    statements = elements(routing)
    alive = [True] * len(statements)

    def ends(index):
        points = []
        for part in statements[index][1]:
            points += [(part[1], part[2]), (part[1], part[3])]
        return points

    def neighbours(index):
        found = set()
        for other in range(len(statements)):
            if other == index or not alive[other]:
                continue
            if any(touches(part, layer, point) for layer, point in ends(index) for part in statements[other][1]) or \
               any(touches(part, layer, point) for layer, point in ends(other) for part in statements[index][1]):
                found.add(other)
        return found

    def on_metal1(index):
        return any(part[1] == "Metal1" for part in statements[index][1])

    # A via is dangling when one of its layers meets nothing, a path when one
    # of its ends does
    def dangling(index):
        parts = statements[index][1]
        if not any(part[0] == "via" for part in parts):
            path = [part for part in parts if part[0] == "segment"]
            if not path:
                return len(neighbours(index)) <= 1
            for layer, point in ((path[0][1], path[0][2]), (path[-1][1], path[-1][3])):
                if not any(touches(o, layer, point) for other in range(len(statements))
                           if other != index and alive[other] for o in statements[other][1]):
                    return True
            return False
        for part in parts:
            if part[0] != "via":
                continue
            met = False
            for other in range(len(statements)):
                if other == index or not alive[other]:
                    continue
                if any(touches(o, part[1], part[2]) or touches(part, o[1], o[2]) or touches(part, o[1], o[3])
                       for o in statements[other][1]):
                    met = True
                    break
            if not met:
                return True
        return False

    def inside(part):
        return any(box[0] <= part[2][0] <= box[2] and box[1] <= part[2][1] <= box[3] for box in boxes)

    start = [index for index, (text, parts) in enumerate(statements)
             if any(part[1] == "Metal1" and inside(part) for part in parts)]
    if not start:
        sys.exit(f"eco_wires: no pin access of {name} in the cell that it lost")
    frontier = list(start)
    removed = []
    while frontier:
        index = frontier.pop()
        if not alive[index]:
            continue
        before = neighbours(index)
        alive[index] = False
        removed.append(statements[index][0])
        for other in before:
            if alive[other] and not on_metal1(other) and dangling(other):
                frontier.append(other)
    kept = [text for index, (text, _) in enumerate(statements) if alive[index]]
    if not removed:
        return routing, removed
    return "+ ROUTED " + "\n      NEW ".join(kept), removed


def trim_entry(entry, boxes):
    name = net_name(entry)
    connections, routing = split_routing(entry)
    routing, removed = trim_routing(name, routing, boxes)
    return connections + "\n      " + routing + " ;", removed


#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VERTICAL = {"Metal2", "Metal4"}
TRACK_X = (480, 480)
TRACK_Y = (420, 420)

# A tap lies on a straight run of its net's wire, at least END_CLEARANCE from
# either end and from the net's other shapes on that layer, and MACRO_CLEARANCE
# from every SRAM, so that it stands clear of row ends and corners
PIN_HALF = 400
GAP_HALF = 800
END_CLEARANCE = 1400
MACRO_CLEARANCE = 8000

# Every net that enters a channel between SRAM rows passes its mouth, so a tap
# within ROW_END_BAND of the line of the row ends costs ROW_END_COST more
ROW_END_BAND = 10000
ROW_END_COST = 150000
CHANNEL = 100000

# The branch lands on the tap by a via from the layer above or below, whose
# track through the tap must be free of other nets for ACCESS_RUN each way
ACCESS_RUN = 3000
ACCESS_HALF = 400
WINDOW = int(__import__("os").environ.get("TAP_WINDOW", "2500"))

# One shape of another net inside the window round a tap costs as much as
# this many database units of branch, about one track detour
SHAPE_COST = 10000
LAYER_COST = 3000


def components(head):
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             head, re.M):
        places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return places


def read_macros(path):
    boxes = []
    for line in open(path):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"eco_wires: unparsed macro line {line.strip()}")
        boxes.append(tuple(map(int, words[1:])))
    if not boxes:
        sys.exit(f"eco_wires: {path} names no SRAM")
    return boxes


def route_distance(a, b, boxes):
    """Manhattan distance led round the SRAM rows that lie between a and b."""
    (ax, ay), (bx, by) = a, b
    low, high = min(ay, by), max(ay, by)
    inside = [box for box in boxes if box[1] >= low and box[3] <= high and box[0] < max(ax, bx) and box[2] > min(ax, bx)]
    d = abs(ax - bx) + abs(ay - by)
    if inside:
        west = min(box[0] for box in inside)
        east = max(box[2] for box in inside)
        round_west = abs(ax - west) + abs(bx - west) + high - low
        round_east = abs(ax - east) + abs(bx - east) + high - low
        d = max(d, min(round_west, round_east))
    return d


def shapes(routing):
    """Segments, vias and patches of a net's regular routing, by layer."""
    segments, points = [], []
    for statement in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\b", routing)[1:]:
        statement = statement.strip().lstrip("+").strip()
        if not statement:
            continue
        layer = statement.split()[0]
        rest = statement[len(layer):]
        x = y = None
        path = []
        for match in re.finditer(POINT, rest):
            px, py = match.group(1), match.group(2)
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            path.append((x, y))
        for (ax, ay), (bx, by) in zip(path, path[1:]):
            segments.append((layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
        for point in path:
            points.append((layer, point[0], point[1]))
        # A via's metal lies on both of its layers, whichever the path names
        via = re.search(r"\)\s*Via(\d)\w*\s*$", rest)
        if via and path:
            for number in (int(via.group(1)), int(via.group(1)) + 1):
                points.append((f"Metal{number}", path[-1][0], path[-1][1]))
    return segments, points


def below_above(layer):
    index = ROUTING.index(layer)
    return [ROUTING[i] for i in (index - 1, index + 1) if 0 <= i < len(ROUTING)]


BIN = 5000


def crowding(point, layer, index, owner):
    """Shapes of other nets in the window round a point, on the tap's layer
    and the layers above and below it."""
    x, y = point
    cost = 0
    for other in [layer] + below_above(layer):
        seen = set()
        for bx in range((x - WINDOW) // BIN, (x + WINDOW) // BIN + 1):
            for by in range((y - WINDOW) // BIN, (y + WINDOW) // BIN + 1):
                for item in index.get((other, bx, by), []):
                    name, box = item
                    if id(item) in seen or name == owner:
                        continue
                    if box[0] <= x + WINDOW and box[2] >= x - WINDOW and box[1] <= y + WINDOW and box[3] >= y - WINDOW:
                        seen.add(id(item))
                        cost += SHAPE_COST if other != layer else LAYER_COST
    return cost


def free_access(point, layer, index, owner):
    """The layer from which a via can land on a tap: above first, Metal1
    never, since the cells' pins fill it."""
    x, y = point
    for other in reversed(below_above(layer)):
        if other == "Metal1":
            continue
        if other in VERTICAL:
            window = (x - ACCESS_HALF, y - ACCESS_RUN, x + ACCESS_HALF, y + ACCESS_RUN)
        else:
            window = (x - ACCESS_RUN, y - ACCESS_HALF, x + ACCESS_RUN, y + ACCESS_HALF)
        blocked = False
        for bx in range(window[0] // BIN, window[2] // BIN + 1):
            for by in range(window[1] // BIN, window[3] // BIN + 1):
                for name, box in index.get((other, bx, by), []):
                    if name != owner and box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]:
                        blocked = True
                        break
                if blocked:
                    break
            if blocked:
                break
        if not blocked:
            return other
    return None


def add_shape(index, layer, name, box):
    item = (name, box)
    for bx in range(box[0] // BIN, box[2] // BIN + 1):
        for by in range(box[1] // BIN, box[3] // BIN + 1):
            index.setdefault((layer, bx, by), []).append(item)


def choose_taps(entries, head, taps_path, macros_path):
    places = components(head)
    boxes = read_macros(macros_path)
    requests = {}
    for line in open(taps_path):
        words = line.split()
        if not words:
            continue
        if len(words) < 3 or len(words) % 2 != 1:
            sys.exit(f"eco_wires: unparsed tap line {line.strip()}")
        pins = list(zip(words[1::2], words[2::2]))
        groups = {}
        for inst, pin in pins:
            match = re.match(r"spare_(c\d+)_", inst)
            groups.setdefault(match.group(1) if match else inst, []).append((inst, pin))
        requests[words[0]] = groups
    routings = {}
    for entry in entries:
        name = net_name(entry)
        if name in requests:
            routings[name] = split_routing(entry)[1]
    missing = sorted(set(requests) - set(routings))
    if missing:
        sys.exit(f"eco_wires: nets to tap not in the design: {' '.join(missing)}")

    # Other nets' shapes in the boxes round each tapped net's wire
    regions = {}
    for name, routing in routings.items():
        segments, _ = shapes(routing)
        if not segments:
            sys.exit(f"eco_wires: net {name} to tap has no wire")
        regions[name] = segments
    index = {}
    margin = WINDOW + 200
    bounds = [(s[1] - margin, s[2] - margin, s[3] + margin, s[4] + margin) for segments in regions.values() for s in segments]
    wanted = set()
    for b in bounds:
        for bx in range(b[0] // BIN, b[2] // BIN + 1):
            for by in range(b[1] // BIN, b[3] // BIN + 1):
                wanted.add((bx, by))

    def near(box):
        return any((bx, by) in wanted for bx in range(box[0] // BIN, box[2] // BIN + 1)
                   for by in range(box[1] // BIN, box[3] // BIN + 1))
    for entry in entries:
        name = net_name(entry)
        routing = split_routing(entry)[1]
        if not routing:
            continue
        segments, points = shapes(routing)
        for layer, x0, y0, x1, y1 in segments:
            box = (x0 - 100, y0 - 100, x1 + 100, y1 + 100)
            if layer in ROUTING and near(box):
                add_shape(index, layer, name, box)
        for layer, x, y in points:
            box = (x - 150, y - 150, x + 150, y + 150)
            if layer in ROUTING and near(box):
                add_shape(index, layer, name, box)

    chosen = []
    renewed = set()
    for name in sorted(requests):
        segments, points = shapes(routings[name])
        for group, pins in sorted(requests[name].items()):
            located = [places[inst] for inst, _ in pins if inst in places]
            if len(located) != len(pins):
                sys.exit(f"eco_wires: unplaced pin of net {name}")
            target = (sum(p[0] for p in located) // len(located), sum(p[1] for p in located) // len(located))
            best = None
            for layer, x0, y0, x1, y1 in segments:
                if layer not in ROUTING[1:]:
                    continue
                vertical = x0 == x1
                if (layer in VERTICAL) != vertical or (x0 == x1 and y0 == y1):
                    continue
                low, high = (y0, y1) if vertical else (x0, x1)
                step, offset = (TRACK_Y if vertical else TRACK_X)
                first = ((low + END_CLEARANCE - offset) // step + 1) * step + offset
                for along in range(first, high - END_CLEARANCE + 1, step):
                    point = (x0, along) if vertical else (along, y0)
                    if any(b[0] - MACRO_CLEARANCE < point[0] < b[2] + MACRO_CLEARANCE and
                           b[1] - MACRO_CLEARANCE < point[1] < b[3] + MACRO_CLEARANCE for b in boxes):
                        continue
                    band = any(abs(point[0] - end) < ROW_END_BAND and b[1] - CHANNEL < point[1] < b[3] + CHANNEL
                               for b in boxes for end in (b[0], b[2]))
                    access = free_access(point, layer, index, name)
                    if access is None:
                        continue
                    # No other shape of the net on this layer near the gap
                    clash = False
                    for other in segments:
                        if other == (layer, x0, y0, x1, y1) or other[0] != layer:
                            continue
                        if other[1] - END_CLEARANCE < point[0] < other[3] + END_CLEARANCE and \
                           other[2] - END_CLEARANCE < point[1] < other[4] + END_CLEARANCE:
                            clash = True
                            break
                    for other_layer, px, py in points:
                        if abs(px - point[0]) < END_CLEARANCE and abs(py - point[1]) < END_CLEARANCE:
                            clash = True
                            break
                    if clash:
                        continue
                    distance = route_distance(point, target, boxes)
                    cost = crowding(point, layer, index, name)
                    score = distance + cost + (ROW_END_COST if band else 0)
                    if best is None or score < best[0]:
                        best = (score, distance, cost, layer, point, (layer, x0, y0, x1, y1))
            if best is None:
                # A local net with no straight run long enough for a gap is
                # routed anew whole
                chosen = [item for item in chosen if item[0] != name]
                renewed.add(name)
                break
            score, distance, cost, layer, point, segment = best
            # Clusters whose best tap is the same point share one branch
            shared = [i for i, item in enumerate(chosen) if item[0] == name and item[5] == point]
            if shared:
                item = chosen[shared[0]]
                chosen[shared[0]] = item[:3] + (item[3] + pins,) + item[4:]
                continue
            tap = f"{name}__tap_{group}"
            chosen.append((name, tap, group, pins, layer, point, segment, distance, cost))
    return chosen, renewed


def write_chosen(chosen, renewed, path):
    with open(path, "w") as out:
        out.write("net tap layer x_um y_um branch_um crowding pins\n")
        for name in sorted(renewed):
            out.write(f"{name} - renewed\n")
        for name, tap, group, pins, layer, point, segment, distance, cost in chosen:
            pin_list = " ".join(f"{inst}/{pin}" for inst, pin in pins)
            out.write(f"{name} {tap} {layer} {point[0] / 1000:.3f} {point[1] / 1000:.3f} "
                      f"{distance / 1000:.1f} {cost // SHAPE_COST} {pin_list}\n")


def read_chosen(path):
    chosen = []
    for line in list(open(path))[1:]:
        words = line.split()
        if words[1:] == ["-", "renewed"]:
            continue
        if len(words) < 8:
            sys.exit(f"eco_wires: unparsed tap line {line.strip()}")
        pins = [tuple(word.rsplit("/", 1)) for word in words[7:]]
        chosen.append((words[0], words[1], words[2], round(float(words[3]) * 1000), round(float(words[4]) * 1000), pins))
    return chosen


def cut_gap(wires, layer, point):
    """Special wires of a held net with a gap round a tap point."""
    x, y = point
    out = []
    done = False
    for line in wires.split("\n      "):
        match = re.match(r"(\+ ROUTED|NEW) (\S+) (\d+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", line.strip())
        if match and not done and match.group(2) == layer:
            lead, _, width = match.group(1), match.group(2), match.group(3)
            ax, ay, bx, by = map(int, match.group(4, 5, 6, 7))
            if ax == bx == x and min(ay, by) < y < max(ay, by):
                low, high = min(ay, by), max(ay, by)
                out.append(f"{lead} {layer} {width} ( {x} {low} ) ( {x} {y - GAP_HALF} )")
                out.append(f"NEW {layer} {width} ( {x} {y + GAP_HALF} ) ( {x} {high} )")
                done = True
                continue
            if ay == by == y and min(ax, bx) < x < max(ax, bx):
                low, high = min(ax, bx), max(ax, bx)
                out.append(f"{lead} {layer} {width} ( {low} {y} ) ( {x - GAP_HALF} {y} )")
                out.append(f"NEW {layer} {width} ( {x + GAP_HALF} {y} ) ( {high} {y} )")
                done = True
                continue
        out.append(line)
    if not done:
        sys.exit(f"eco_wires: no {layer} segment through ({x} {y}) to cut a gap in")
    return "\n      ".join(out)


def tap_pin(tap, layer, point):
    x, y = point
    width = WIDTH[layer] // 2
    if layer in VERTICAL:
        shape = f"( -{width} -{PIN_HALF} ) ( {width} {PIN_HALF} )"
    else:
        shape = f"( -{PIN_HALF} -{width} ) ( {PIN_HALF} {width} )"
    return (f"    - {tap} + NET {tap} + DIRECTION INPUT + USE SIGNAL\n"
            f"      + PORT\n        + LAYER {layer} {shape}\n        + PLACED ( {x} {y} ) N ;")


def hold(edited, changed_path, taps_path, macros_path, held, chosen_path):
    head, entries, tail = sections(edited)
    changed = read_names(changed_path)
    trimmed = read_trimmed(changed_path.replace("nets_changed.txt", "nets_trimmed.txt"))
    for index, entry in enumerate(entries):
        if net_name(entry) in trimmed:
            entries[index], removed = trim_entry(entry, trimmed[net_name(entry)])
            print(f"eco_wires: {net_name(entry)} keeps its wire less {len(removed)} statements to the pin it lost")
            for text in removed:
                print(f"eco_wires:   {text}")
    chosen, renewed = choose_taps(entries, head, taps_path, macros_path)
    write_chosen(chosen, renewed, chosen_path)
    taps = {}
    for item in chosen:
        taps.setdefault(item[0], []).append(item)
    nets = []
    special = []
    pins = []
    for entry in entries:
        name = net_name(entry)
        connections, routing = split_routing(entry)
        if name in taps:
            # The released part keeps its pins and wires, held; each cluster
            # of new pins becomes a net of its own ending at the tap's pin
            new_pins = {pin for item in taps[name] for pin in item[3]}
            kept = [term for term in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections.split(None, 2)[2])
                    if (term[0], term[1]) not in new_pins]
            nets.append(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in kept) + " + USE SIGNAL ;")
            wires = special_wires(routing)
            for item in taps[name]:
                wires = cut_gap(wires, item[4], item[5])
            routed = wires.split("\n      ")
            paths = [line for line in routed if not line.startswith("+ RECT")]
            rects = [line for line in routed if line.startswith("+ RECT")]
            if paths and not paths[0].startswith("+ ROUTED"):
                paths[0] = "+ ROUTED " + paths[0][4:]
            special.append(f"    - {name}\n      " + "\n      ".join(paths + rects) + " + USE SIGNAL ;")
            for net, tap, group, branch_pins, layer, point, segment, distance, cost in taps[name]:
                nets.append(f"    - {tap} " + " ".join(f"( {inst} {pin} )" for inst, pin in branch_pins)
                            + f" ( PIN {tap} ) + USE SIGNAL ;")
                pins.append(tap_pin(tap, layer, point))
            continue
        if name in renewed:
            nets.append(connections + " ;")
            continue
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
    if pins:
        match = re.search(r"\nPINS\s+(\d+)\s*;", out)
        out = out[:match.start()] + f"\nPINS {int(match.group(1)) + len(pins)} ;" + out[match.end():]
        end = out.index("\nEND PINS")
        out = out[:end] + "\n" + "\n".join(pins) + out[end:]
    open(held, "w").write(out)
    print(f"eco_wires: {len(special)} nets held as special wires, {len(changed)} changed nets left to route, "
          f"{len(chosen)} taps on {len(taps)} nets, {len(renewed)} nets with new pins routed anew")
    for name, tap, group, branch_pins, layer, point, segment, distance, cost in chosen:
        print(f"eco_wires: tap {tap} on {layer} at ({point[0] / 1000:.3f}, {point[1] / 1000:.3f}), "
              f"branch {distance / 1000:.1f} um, {cost // SHAPE_COST} shapes near")


#------------------------------------------------------------------------------
# Splice
#------------------------------------------------------------------------------

def landing(routing, layer, x, y):
    """The point of a branch's wiring that lies on its tap's pin."""
    best = None
    _, points = shapes(routing)
    for point_layer, px, py in points:
        if layer in VERTICAL:
            inside = abs(px - x) <= WIDTH[layer] // 2 and abs(py - y) <= PIN_HALF
        else:
            inside = abs(py - y) <= WIDTH[layer] // 2 and abs(px - x) <= PIN_HALF
        if inside and (best is None or abs(px - x) + abs(py - y) < abs(best[0] - x) + abs(best[1] - y)):
            best = (px, py)
    return best


def split_at(routing, layer, point):
    """Regular routing with the segment through a point split there, so that a
    branch meets the wire at a vertex."""
    x, y = point
    parts = re.split(r"(\b(?:ROUTED|NEW)\b)", routing)
    for index in range(2, len(parts), 2):
        statement = parts[index]
        if statement.split()[:1] != [layer]:
            continue
        matches = list(re.finditer(POINT, statement))
        coords = []
        cx = cy = None
        for match in matches:
            px, py = match.group(1), match.group(2)
            cx = cx if px == "*" else int(px)
            cy = cy if py == "*" else int(py)
            coords.append((cx, cy))
        for k in range(len(coords) - 1):
            (ax, ay), (bx, by) = coords[k], coords[k + 1]
            if (ax == bx == x and min(ay, by) < y < max(ay, by)) or (ay == by == y and min(ax, bx) < x < max(ax, bx)):
                end = matches[k].end()
                parts[index] = statement[:end] + f" ( {x} {y} )" + statement[end:]
                return "".join(parts), True
            if (ax, ay) == (x, y) or (bx, by) == (x, y):
                return routing, True
    return routing, False


def splice(edited, routed, changed_path, chosen_path, out_path):
    head, entries, tail = sections(edited)
    routed_head, routed_entries, _ = sections(routed)
    changed = read_names(changed_path)
    trimmed = read_trimmed(changed_path.replace("nets_changed.txt", "nets_trimmed.txt"))
    for index, entry in enumerate(entries):
        if net_name(entry) in trimmed:
            entries[index], _ = trim_entry(entry, trimmed[net_name(entry)])
    chosen = read_chosen(chosen_path)
    taps = {}
    for item in chosen:
        taps.setdefault(item[0], []).append(item)
    tap_names = {item[1] for item in chosen}
    wires = {}
    for entry in routed_entries:
        name = net_name(entry)
        if name in changed or name in tap_names:
            wires[name] = entry
    missing = sorted((changed - set(taps)) - set(wires)) + sorted(tap_names - set(wires))
    if missing:
        sys.exit(f"eco_wires: changed nets not in the routed design: {' '.join(missing[:10])}")
    # The change may add no cell: a cell that the router added (an antenna
    # diode, say) would be lost here with wires to its pins left open
    added = sorted(set(components(routed_head)) - set(components(head)))
    if added:
        sys.exit(f"eco_wires: the routed design adds {len(added)} cells that the change may not: {' '.join(added[:10])}")
    nets = []
    for entry in entries:
        name = net_name(entry)
        if name not in taps:
            nets.append(wires.get(name, entry))
            continue
        connections, routing = split_routing(entry)
        for net, tap, layer, x, y, pins in taps[name]:
            branch = split_routing(wires[tap])[1]
            if not branch:
                sys.exit(f"eco_wires: branch {tap} was not routed")
            point = landing(branch, layer, x, y)
            if point is None:
                sys.exit(f"eco_wires: branch {tap} does not reach its tap")
            on_line = (point[0], y) if layer not in VERTICAL else (x, point[1])
            routing, found = split_at(routing, layer, on_line)
            if not found:
                sys.exit(f"eco_wires: no {layer} segment of {name} through the landing of {tap}")
            branch = re.sub(r"^\s*\+\s*ROUTED\b", "NEW", branch.strip())
            if on_line != point:
                branch += f"\n      NEW {layer} ( {on_line[0]} {on_line[1]} ) ( {point[0]} {point[1]} )"
            routing = routing.rstrip() + "\n      " + branch
        nets.append(connections + "\n      " + routing.strip() + " ;")
    open(out_path, "w").write(head + f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\n" + tail)
    print(f"eco_wires: wires of {len(wires) - len(tap_names)} changed nets and {len(tap_names)} branches spliced in")


if __name__ == "__main__":
    if len(sys.argv) == 8 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit(__doc__ if __doc__ else "eco_wires: see the file's head")
