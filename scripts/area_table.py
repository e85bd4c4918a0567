#==============================================================================
# area_table.py : cell area of scan netlists by unit and class
#==============================================================================
#
# Every sg13g2_* instance is counted at its Liberty area. SRAM macros
# (RM_IHPSG13_*) are not standard cells and are left out, and any other cell
# that the Liberty lacks is an error. The floorplan check counts the LEF
# outline of each cell instead, which is not the Liberty area for every cell,
# so with --lef the outline total is printed beside the Liberty total.
#
# Synthesis keeps the unit name (the first hierarchy level, u_plane_0 in
# u_plane_0.u_line.row_even[21]$_DFFE_PP_) on registers, macros and a few
# cells only, and names most logic cells _NNNNN_. A cell with a unit prefix
# belongs to that unit. An unnamed cell is traced forward from its outputs
# through combinational cells and clock gates to the first registers and
# macros, and belongs to the unit that most of them belong to (ties go to the
# first unit by name). An unnamed cell that reaches only output ports
# belongs to the unit "top (unnamed logic)", and so do tie cells and the
# buffers and inverters fed from an input port (the scan-enable tree, input
# buffers).

import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

TOP = "top (unnamed logic)"
CLASSES = ["Flip-flops", "Clock gates", "Buffers and inverters", "Tie cells", "Logic"]
MACRO_PREFIX = "RM_IHPSG13_"

# Core less SRAM outlines of the narrowed floorplan (floorplan document, section 1)
FREE_AREA = 1230544.0


def fail(message):
    sys.stderr.write("area_table: error: %s\n" % message)
    sys.exit(1)


def read_text(path, what):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail("cannot read %s %s (%s)" % (what, path, error.strerror))


#------------------------------------------------------------------------------
# Liberty
#------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'''
    (?P<open>\w+)\s*\((?P<args>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<name>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}"]*?)\s*;
  | \w+\s*\([^)]*\)\s*;
''', re.VERBOSE)


def read_liberty(path):
    text = read_text(path, "Liberty")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    cells = {}
    stack = []
    cell = pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("open"):
            group = match.group("open")
            argument = match.group("args").strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = {"area": None, "inputs": [], "outputs": {}, "ff": False,
                        "latch": False, "gate": False}
                cells[argument] = cell
            elif group == "pin" and cell is not None and len(stack) == 3:
                pin = {"name": argument, "direction": None, "function": None}
            elif group in ("ff", "latch") and cell is not None:
                cell[group] = True
        elif match.group("close"):
            if not stack:
                fail("unbalanced braces in Liberty %s" % path)
            group = stack.pop()
            if group == "pin" and pin is not None and len(stack) == 2:
                if pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                elif pin["direction"] is not None:
                    cell["inputs"].append(pin["name"])
                pin = None
            elif group == "cell" and len(stack) == 1:
                cell = None
        elif match.group("name"):
            name = match.group("name")
            value = match.group("value").strip().strip('"')
            if pin is not None and len(stack) == 3:
                if name in ("direction", "function"):
                    pin[name] = value
            elif cell is not None and len(stack) == 2:
                if name == "area":
                    cell["area"] = float(value)
                elif name == "clock_gating_integrated_cell":
                    cell["gate"] = True
    if not cells:
        fail("no cells in Liberty %s" % path)
    for name, cell in cells.items():
        if cell["area"] is None:
            fail("cell %s has no area in Liberty %s" % (name, path))
        cell["class"] = cell_class(cell)
    return cells


def cell_class(cell):
    if cell["gate"]:
        return "Clock gates"
    if cell["ff"]:
        return "Flip-flops"
    functions = [re.sub(r"[\s()]", "", function or "") for function in cell["outputs"].values()]
    if not cell["inputs"] and functions and all(function in ("0", "1") for function in functions):
        return "Tie cells"
    if len(cell["inputs"]) == 1 and len(functions) == 1:
        single = cell["inputs"][0]
        if functions[0] in (single, "!" + single):
            return "Buffers and inverters"
    return "Logic"


#------------------------------------------------------------------------------
# LEF
#------------------------------------------------------------------------------

def read_outlines(path):
    text = read_text(path, "LEF")
    outlines = {}
    macro = None
    for line in text.splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            outlines[macro] = round(float(words[1]) * float(words[3]), 6)
        elif words == ["END", macro]:
            macro = None
    if not outlines:
        fail("no cell outlines in LEF %s" % path)
    return outlines


#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:]))
        elif kind == "word":
            tokens.append(("name", value))
        else:
            tokens.append((kind, value))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        fail("%s:%d: cannot read netlist text %r" % (path, line, text[position:position + 30]))
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        raw = read_text(path, "netlist")
        self.digest = hashlib.sha256(raw.encode()).hexdigest()
        self.tokens = tokenize(raw, path)
        self.index = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.aliases = []
        self.modules = 0
        self.parse()

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            fail("%s: expected %r, found %r" % (self.path, expected or "more text", token[1]))
        self.index += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        while self.peek()[0] != "end":
            word = self.take()
            if word == "module":
                self.modules += 1
                self.skip_statement()
            elif word == "endmodule":
                pass
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                self.aliases.append((left, right))
            else:
                self.instance(word)
        if self.modules != 1:
            fail("%s holds %d modules, a flat netlist holds one" % (self.path, self.modules))

    def declaration(self, kind):
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            bits = self.bits_of(name)
            if kind in ("input", "inout"):
                self.inputs.extend(bits)
            if kind in ("output", "inout"):
                self.outputs.extend(bits)
            if self.take() == ";":
                return

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return [None]
        name = self.take()
        if self.peek()[1] != "[":
            return self.bits_of(name)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    def instance(self, master):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((master, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)
            if depth == 0:
                return


#------------------------------------------------------------------------------
# Attribution
#------------------------------------------------------------------------------

def unit_prefix(name):
    return name.split(".", 1)[0] if "." in name else None


def attribute(netlist, cells):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        if len(left) != len(right):
            fail("%s: assign of %d bits to %d bits" % (netlist.path, len(right), len(left)))
        for one, other in zip(left, right):
            if one is not None and other is not None:
                parent[find(one)] = find(other)

    # Connectivity
    sinks = defaultdict(list)
    drives = {}
    records = []
    for master, name, pins in netlist.instances:
        cell = cells.get(master)
        if cell is None and not master.startswith(MACRO_PREFIX):
            fail("%s: instance %s is of cell %s, which the Liberty lacks"
                 % (netlist.path, name, master))
        number = len(records)
        outputs = []
        for pin, bits in pins.items():
            nets = [find(bit) for bit in bits if bit is not None]
            if cell is not None and pin in cell["outputs"]:
                outputs.extend(nets)
            else:
                for net in nets:
                    sinks[net].append(number)
        drives[number] = outputs
        records.append((master, name, cell))

    def endpoint(number):
        cell = records[number][2]
        return cell is None or ((cell["ff"] or cell["latch"]) and not cell["gate"])

    # Port-fed buffer trees and tie cells stay in top
    fixed_top = set()
    queue = [find(bit) for bit in netlist.inputs]
    while queue:
        net = queue.pop()
        for number in sinks.get(net, ()):
            cell = records[number][2]
            if number not in fixed_top and cell is not None and cell["class"] == "Buffers and inverters":
                fixed_top.add(number)
                queue.extend(drives[number])
    for number, (master, name, cell) in enumerate(records):
        if cell is not None and cell["class"] == "Tie cells":
            fixed_top.add(number)

    units = []
    for number, (master, name, cell) in enumerate(records):
        unit = unit_prefix(name)
        if unit is not None:
            units.append((unit, "named"))
        elif number in fixed_top:
            units.append((TOP, "fixed"))
        else:
            units.append((trace(number, drives, sinks, records, endpoint) or TOP, "traced"))
    return records, units


def trace(start, drives, sinks, records, endpoint):
    votes = Counter()
    seen = {start}
    queue = list(drives[start])
    visited_nets = set(queue)
    while queue:
        net = queue.pop()
        for number in sinks.get(net, ()):
            if number in seen:
                continue
            seen.add(number)
            if endpoint(number):
                unit = unit_prefix(records[number][1])
                if unit is not None:
                    votes[unit] += 1
                continue
            for output in drives[number]:
                if output not in visited_nets:
                    visited_nets.add(output)
                    queue.append(output)
    if not votes:
        return None
    return min(votes, key=lambda unit: (-votes[unit], unit))


#------------------------------------------------------------------------------
# Tables
#------------------------------------------------------------------------------

NUMBER = re.compile(r"^[-+0-9.,%]+$")


def table(header, rows, total=True):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [value.rjust(width) if NUMBER.match(value) else value.ljust(width)
                 for value, width in zip(row, widths)]
        return "  ".join(cells).rstrip()

    body = [rule, line(header), rule] + [line(row) for row in rows[:-1]]
    # Docutils ends a simple table at a third "=" rule, so the total is set off with dashes
    if total:
        body.append(rule.replace("=", "-"))
    return "\n".join(body + [line(rows[-1]), rule]) + "\n"


def area_rows(keys, sums, names):
    rows = []
    for key in keys + ["Total"]:
        values = [sum(sums[name].values()) if key == "Total" else sums[name].get(key, 0.0)
                  for name in names]
        row = [key] + ["{:,.0f}".format(value) for value in values]
        row += ["{:+,.0f}".format(value - values[0]) for value in values[1:]]
        rows.append(row)
    return rows


def command_line():
    words = ["python3", "scripts/area_table.py"]
    root = os.environ.get("PDK_ROOT")
    for word in sys.argv[1:]:
        if root and word.startswith(root.rstrip("/") + "/"):
            word = "$PDK_ROOT" + word[len(root.rstrip("/")):]
        words.append(word)
    return " ".join(words)


def main():
    arguments = sys.argv[1:]
    lef_path = outlines = None
    if arguments[:1] == ["--lef"] and len(arguments) > 1:
        lef_path = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3 or any("=" not in word for word in arguments[1:]):
        fail("usage: area_table.py [--lef LEF] LIBERTY NAME=NETLIST NAME=NETLIST [NAME=NETLIST ...]")
    cells = read_liberty(arguments[0])
    if lef_path is not None:
        outlines = read_outlines(lef_path)
    mismatched = set()
    levels = [word.split("=", 1) for word in arguments[1:]]
    names = [name for name, path in levels]
    if len(set(names)) != len(names):
        fail("level names repeat: %s" % " ".join(names))

    # Area per level
    by_unit, by_class, summary = {}, {}, {}
    for name, path in levels:
        netlist = Netlist(path)
        records, units = attribute(netlist, cells)
        by_unit[name] = defaultdict(float)
        by_class[name] = defaultdict(float)
        tally = Counter()
        outline_area = 0.0
        for (master, instance, cell), (unit, how) in zip(records, units):
            if cell is None:
                tally["macros"] += 1
                continue
            tally["count"] += 1
            tally[how] += 1
            by_unit[name][unit] += cell["area"]
            by_class[name][cell["class"]] += cell["area"]
            if outlines is not None:
                if master not in outlines:
                    fail("%s: cell %s of instance %s is missing from LEF %s"
                         % (path, master, instance, lef_path))
                outline_area += outlines[master]
                if abs(outlines[master] - cell["area"]) > 1e-6:
                    mismatched.add(master)
        summary[name] = dict(tally, path=path, digest=netlist.digest,
                             area=sum(by_class[name].values()), outline=outline_area)

    unit_keys = sorted({unit for name in names for unit in by_unit[name]} - {TOP})
    unit_keys += [TOP] if any(TOP in by_unit[name] for name in names) else []
    changes = ["%s - %s" % (name, names[0]) for name in names[1:]]
    if len(names) == 2:
        changes = ["Difference"]

    # Document
    out = sys.stdout
    out.write(".. Cell area of the scan netlists (%s), generated by scripts/area_table.py, do not edit\n"
              % ", ".join(names))
    out.write(".. %s\n\n" % command_line())
    title = "Focus Estimator Cell Area"
    out.write("%s\n%s\n%s\n\n" % ("=" * len(title), title, "=" * len(title)))
    out.write("This document gives the standard-cell area of the scan netlists of %s "
              "by unit and by cell class, at the areas of the slow Liberty.\n\n"
              % " and ".join(", ".join(names).rsplit(", ", 1)))

    out.write("1. Totals\n=========\n\n")
    out.write("The following table gives the netlists that were read, by the first 16 "
              "digits of their SHA-256.\n\n")
    out.write(table(["Level", "Netlist", "SHA-256"],
                    [[name, summary[name]["path"], summary[name]["digest"][:16]] for name in names],
                    total=False))
    out.write("\nThe totals below count every sg13g2 instance of each netlist. SRAM macros "
              "are not standard cells and are left out. Utilization is over the "
              "{:,.0f} um2 of the narrowed core less its SRAMs.\n\n".format(FREE_AREA))
    rows = []
    for label, key, form in (("Standard cells", "count", "{:,d}"),
                             ("Named by unit", "named", "{:,d}"),
                             ("Attributed by trace", "traced", "{:,d}"),
                             ("Port buffers and ties", "fixed", "{:,d}"),
                             ("SRAM macros (left out)", "macros", "{:,d}")):
        values = [summary[name].get(key, 0) for name in names]
        rows.append([label] + [form.format(value) for value in values]
                    + ["{:+,d}".format(value - values[0]) for value in values[1:]])
    areas = [summary[name]["area"] for name in names]
    rows.append(["Standard-cell area (um2)"] + ["{:,.0f}".format(area) for area in areas]
                + ["{:+,.0f}".format(area - areas[0]) for area in areas[1:]])
    if outlines is not None:
        figures = [summary[name]["outline"] for name in names]
        rows.append(["Area at LEF outlines (um2)"] + ["{:,.0f}".format(area) for area in figures]
                    + ["{:+,.0f}".format(area - figures[0]) for area in figures[1:]])
    rows.append(["Utilization"] + ["{:.2f}%".format(100.0 * area / FREE_AREA) for area in areas]
                + ["{:+.2f}%".format(100.0 * (area - areas[0]) / FREE_AREA) for area in areas[1:]])
    out.write(table(["Figure"] + names + changes, rows, total=False))
    if outlines is not None:
        out.write("\nThe floorplan check counts every instance at its LEF outline instead. ")
        if mismatched:
            out.write("The outline differs from the Liberty area for %s.\n"
                      % " and ".join(", ".join(sorted(mismatched)).rsplit(", ", 1)))
        else:
            out.write("The outline equals the Liberty area for every cell of these netlists.\n")

    out.write("\n2. Area by Unit\n===============\n\n")
    out.write("The following table gives the standard-cell area (um2) of each unit. Registers "
              "and macros carry the unit name, and an unnamed cell belongs to the unit of most "
              "registers that its outputs reach through combinational logic. Tie cells, "
              "buffers fed from an input port and logic that reaches no register are "
              "counted as top.\n\n")
    out.write(table(["Unit"] + names + changes, area_rows(unit_keys, by_unit, names)))

    out.write("\n3. Area by Cell Class\n=====================\n\n")
    out.write("The following table gives the standard-cell area (um2) of each cell class. "
              "Scan flip-flops are counted at their own area.\n\n")
    out.write(table(["Class"] + names + changes, area_rows(CLASSES, by_class, names)))


if __name__ == "__main__":
    main()
