#!/usr/bin/env python3
#==============================================================================
# clock_slew_bound.py : clock slew bounds of the slow and fast corners
#==============================================================================

import math
import os
import re
import sys

TYPICAL_LIMIT_PS = 150.0

CORNER_SUFFIXES = {
    "slow":    "slow_1p08V_125C",
    "typical": "typ_1p20V_25C",
    "fast":    "fast_1p32V_m40C",
}

# Clock cells as output pin and timing pin
CLOCK_CELLS = {
    "sg13g2_buf_4":   ("X", "A"),
    "sg13g2_buf_8":   ("X", "A"),
    "sg13g2_buf_16":  ("X", "A"),
    "sg13g2_slgcp_1": ("GCLK", "CLK"),
}

# Clock leaf
# Eight clock pins of the design's usual flip-flop, and 10 fF of wire, the
# median of the base layout's eight-load leaf nets at typical
LEAF_FLOP     = "sg13g2_sdfrbpq_1"
LEAF_LOADS    = 8
LEAF_WIRE_PF  = 0.010
INPUT_SLEW_NS = TYPICAL_LIMIT_PS / 1000.0


#------------------------------------------------------------------------------
# Liberty groups
#------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<open>[A-Za-z_][\w.]*)\s*\(\s*(?P<open_args>[^)]*?)\s*\)\s*\{
  | (?P<close>\})
  | (?P<complex>[A-Za-z_][\w.]*)\s*\(\s*(?P<complex_args>[^)]*?)\s*\)\s*;
  | (?P<simple>[A-Za-z_][\w.]*)\s*:\s*(?P<simple_value>[^;]*?)\s*;
""", re.VERBOSE)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or g.name == name)]


def unquote(text):
    return text.strip().strip('"')


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")

    root = Group("root", "")
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group("open"):
            group = Group(match.group("open"), unquote(match.group("open_args")))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                sys.exit(f"FAIL {path}: unbalanced braces")
        elif match.group("complex"):
            stack[-1].attributes[match.group("complex")] = match.group("complex_args")
        else:
            stack[-1].attributes[match.group("simple")] = unquote(match.group("simple_value"))
    if len(stack) != 1:
        sys.exit(f"FAIL {path}: {len(stack) - 1} groups left open")

    libraries = root.children("library")
    if len(libraries) != 1:
        sys.exit(f"FAIL {path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


#------------------------------------------------------------------------------
# Table lookup
#------------------------------------------------------------------------------

def bracket(index, value):
    position = 0
    while position < len(index) - 2 and value > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    return position, (value - low) / (high - low)


def lookup(library, table, slew, load):
    template = library.children("lu_table_template", table.name)
    if len(template) != 1:
        sys.exit(f"FAIL no table template {table.name}")
    variables = (template[0].attributes.get("variable_1"), template[0].attributes.get("variable_2"))
    if variables != ("input_net_transition", "total_output_net_capacitance"):
        sys.exit(f"FAIL table template {table.name} has variables {variables}")

    slews = numbers(table.attributes["index_1"])
    loads = numbers(table.attributes["index_2"])
    values = numbers(table.attributes["values"])
    if len(values) != len(slews) * len(loads):
        sys.exit(f"FAIL table {table.name}: {len(values)} values for {len(slews)} x {len(loads)}")

    row, row_fraction = bracket(slews, slew)
    column, column_fraction = bracket(loads, load)

    def at(i, j):
        return values[i * len(loads) + j]

    near = at(row, column) + column_fraction * (at(row, column + 1) - at(row, column))
    far = at(row + 1, column) + column_fraction * (at(row + 1, column + 1) - at(row + 1, column))
    return near + row_fraction * (far - near)


def find_cell(library, name):
    cells = library.children("cell", name)
    if len(cells) != 1:
        sys.exit(f"FAIL {name}: {len(cells)} cells of that name")
    return cells[0]


def find_pin(cell, name):
    pins = cell.children("pin", name)
    if len(pins) != 1:
        sys.exit(f"FAIL {cell.name}/{name}: {len(pins)} pins of that name")
    return pins[0]


def output_slew(library, cell_name, output, related, slew, load):
    pin = find_pin(find_cell(library, cell_name), output)
    arcs = [arc for arc in pin.children("timing") if unquote(arc.attributes.get("related_pin", "")) == related
            and arc.attributes.get("timing_type", "combinational") == "combinational"]
    if len(arcs) != 1:
        sys.exit(f"FAIL {cell_name} {related} to {output}: {len(arcs)} timing arcs")
    transitions = []
    for kind in ("rise_transition", "fall_transition"):
        tables = arcs[0].children(kind)
        if len(tables) != 1:
            sys.exit(f"FAIL {cell_name} {related} to {output}: no {kind}")
        transitions.append(lookup(library, tables[0], slew, load))
    return max(transitions)


#------------------------------------------------------------------------------
# Bounds
#------------------------------------------------------------------------------

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib")
libraries = {corner: read_liberty(os.path.join(kit, f"sg13g2_stdcell_{suffix}.lib"))
             for corner, suffix in CORNER_SUFFIXES.items()}

flop_clock = find_pin(find_cell(libraries["typical"], LEAF_FLOP), "CLK")
leaf_load = LEAF_LOADS * float(flop_clock.attributes["capacitance"]) + LEAF_WIRE_PF
print(f"leaf load {leaf_load * 1000:.1f} fF ({LEAF_LOADS} x {LEAF_FLOP}/CLK and {LEAF_WIRE_PF * 1000:.0f} fF of wire), "
      f"input slew {INPUT_SLEW_NS * 1000:.0f} ps")

print(f"{'cell':16s} {'slow ps':>8s} {'typical ps':>11s} {'fast ps':>8s} {'slow/typ':>9s} {'fast/typ':>9s}")
ratios = {"slow": [], "fast": []}
for cell_name, (output, related) in CLOCK_CELLS.items():
    slews = {corner: 1000.0 * output_slew(library, cell_name, output, related, INPUT_SLEW_NS, leaf_load)
             for corner, library in libraries.items()}
    for corner in ratios:
        ratios[corner].append((slews[corner] / slews["typical"], cell_name))
    print(f"{cell_name:16s} {slews['slow']:8.1f} {slews['typical']:11.1f} {slews['fast']:8.1f} "
          f"{slews['slow'] / slews['typical']:9.3f} {slews['fast'] / slews['typical']:9.3f}")

# The tree is built at the slow corner, so the slow bound takes the least
# ratio of the cells: a pin within it stays within the typical limit
# whichever cell drives it. The fast bound takes the largest, so that a pin
# within the typical limit is within it too. The least ratio at fast comes
# from the gate cell, and wire-bound pins of the tree scale by about 0.75.
print(f"bound typical {TYPICAL_LIMIT_PS:.0f} ps, sign-off's limit")
for corner, pick in (("slow", min), ("fast", max)):
    ratio, cell_name = pick(ratios[corner])
    print(f"bound {corner} {math.floor(TYPICAL_LIMIT_PS * ratio)} ps, ratio {ratio:.3f} to typical ({cell_name})")
