#!/usr/bin/env python3
#==============================================================================
# decap_budget.py : decap capacitance against the charge of one cycle
#==============================================================================

import csv
import hashlib
import json
import os
import re
import sys

VOLTS = 1.2
BURST_NS = 2.0
SIZED_CELL = "sg13g2_decap_8"

if len(sys.argv) != 7:
    sys.exit("usage: decap_budget.py DEF DECAP_CSV REPORT_JSON SPEF LIBERTY DROOP_CSV")
def_path, csv_path, report_path, spef_path, liberty_path, droop_path = sys.argv[1:]


def fail(message):
    print("FAIL read  %s" % message)
    sys.exit(1)


for path in sys.argv[1:]:
    if not os.path.isfile(path):
        fail("%s does not exist" % path)

#------------------------------------------------------------------------------
# Power at the workload
#------------------------------------------------------------------------------

try:
    with open(report_path) as channel:
        report = json.load(channel)
    figures = report["figures"]
except (OSError, ValueError, KeyError) as error:
    fail("%s: %s" % (report_path, error))

# The build can rewrite the DEF after sign-off, so the report's own digest of it is compared
signed = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("final.def")]
digest = hashlib.sha256()
with open(def_path, "rb") as channel:
    for block in iter(lambda: channel.read(1 << 20), b""):
        digest.update(block)
if not signed:
    signed_match = "not listed in the report"
elif digest.hexdigest() in signed:
    signed_match = "yes"
else:
    signed_match = "no, the report is of another final.def"

power_keys = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "leakage_power_mw", "switching_power_mw", "period_core_clk_ns"]
for key in power_keys:
    if not isinstance(figures.get(key), (int, float)):
        fail("%s has no figure %s" % (report_path, key))

period = figures["period_core_clk_ns"] * 1e-9
scale = VOLTS ** 2 / period
cell_power = (figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]) * 1e-3
switched = cell_power / scale
switched_whole = figures["power_mw"] * 1e-3 / scale
switched_nets = figures["switching_power_mw"] * 1e-3 / scale

#------------------------------------------------------------------------------
# Decap cells per corner
#------------------------------------------------------------------------------

decaps = {}
try:
    with open(csv_path, newline="") as channel:
        for entry in csv.DictReader(channel):
            cell, corner = entry["cell"], entry["corner"]
            decaps.setdefault(cell, {})[corner] = {key: float(entry[key]) for key in ("cap_ff", "leak_nw", "area_um2")}
except (OSError, KeyError, ValueError, TypeError) as error:
    fail("%s: %s" % (csv_path, error))
corners = ["typ", "slow", "fast"]
for cell in decaps:
    for corner in corners:
        if corner not in decaps[cell]:
            fail("%s has no %s row for %s" % (csv_path, corner, cell))
if SIZED_CELL not in decaps:
    fail("%s has no row for %s" % (csv_path, SIZED_CELL))

#------------------------------------------------------------------------------
# Liberty areas and input pin capacitance
#------------------------------------------------------------------------------

areas = {}
inputs = {}
load_unit = None
cell_name = pin_name = None
depth = 0
cell_depth = pin_depth = None
direction = capacitance = None
with open(liberty_path) as channel:
    for line in channel:
        if load_unit is None:
            match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", line)
            if match:
                load_unit = float(match.group(1)) * {"ff": 1e-3, "pf": 1.0}.get(match.group(2).lower(), 0.0)
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", line)
        if match:
            cell_name, cell_depth = match.group(1), depth
        # Pins of a test_cell group repeat the cell's own pins without capacitance
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", line)
        if match and cell_name and depth == cell_depth + 1:
            pin_name, pin_depth, direction, capacitance = match.group(1), depth, None, None
        match = re.match(r"\s*(area|direction|capacitance)\s*:\s*\"?([^\";]+)\"?\s*;", line)
        if match and cell_name:
            key, value = match.groups()
            if key == "area" and pin_name is None:
                areas[cell_name] = float(value)
            elif key == "direction" and pin_name:
                direction = value.strip()
            elif key == "capacitance" and pin_name:
                capacitance = float(value)

        depth += line.count("{") - line.count("}")
        if pin_name and depth <= pin_depth:
            if direction == "input":
                if capacitance is None:
                    fail("%s: input %s/%s has no capacitance" % (liberty_path, cell_name, pin_name))
                inputs.setdefault(cell_name, {})[pin_name] = capacitance
            pin_name = None
        if cell_name and depth <= cell_depth:
            cell_name = None

if depth != 0:
    fail("%s ends inside a group" % liberty_path)
if not load_unit:
    fail("%s has no capacitive_load_unit in ff or pf" % liberty_path)
if not areas or not inputs:
    fail("%s holds no cell with an area and an input pin" % liberty_path)

#------------------------------------------------------------------------------
# Components and connections of the DEF
#------------------------------------------------------------------------------

masters = {}
def_nets = set()
special_nets = set()
pin_cap = 0.0
pin_count = 0
outside_pins = 0
design = None
section = None
seen = set()
in_connections = False
with open(def_path) as channel:
    for line in channel:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                section = words[0]
                seen.add(section)
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            seen.add("END " + section)
            section = None
            continue

        if section == "COMPONENTS":
            if words[0] == "-" and len(words) > 2:
                masters[words[1]] = words[2]
        elif section == "SPECIALNETS":
            if words[0] == "-" and len(words) > 1:
                special_nets.add(words[1].replace("\\", ""))
        elif section == "NETS":
            if words[0] == "-" and len(words) > 1:
                def_nets.add(words[1].replace("\\", ""))
                words = words[2:]
                in_connections = True
            if not in_connections:
                continue

            # Connections come before the first "+" or the closing ";" of a net
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("+", ";"):
                    in_connections = False
                    break
                if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                    instance, pin = words[index + 1], words[index + 2]
                    index += 4
                    if instance == "PIN":
                        continue
                    master = masters.get(instance)
                    if master is None:
                        fail("%s: net pin %s %s names no component" % (def_path, instance, pin))
                    if master not in areas:
                        outside_pins += 1
                        continue
                    capacitance = inputs.get(master, {}).get(pin)
                    if capacitance is not None:
                        pin_cap += capacitance * load_unit
                        pin_count += 1
                    continue
                index += 1

for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
    if name not in seen or "END " + name not in seen:
        fail("%s has no complete %s section" % (def_path, name))
if not masters or not def_nets or not pin_count:
    fail("%s: no components, nets or cell input pins were read" % def_path)

unlisted_masters = sorted({master for master in masters.values() if master not in areas})


def group(test):
    counts = {}
    for instance, master in masters.items():
        if test(instance, master):
            counts[master] = counts.get(master, 0) + 1
    return counts


decap_counts = group(lambda instance, master: master.startswith("sg13g2_decap_"))
fill_counts = group(lambda instance, master: master.startswith("sg13g2_fill_"))
spare_counts = group(lambda instance, master: instance.startswith("spare_"))
for master in decap_counts:
    if master not in decaps:
        fail("%s has no row for %s, which the DEF places" % (csv_path, master))
for master in list(fill_counts) + list(spare_counts):
    if master not in areas:
        fail("%s has no area for %s" % (liberty_path, master))

#------------------------------------------------------------------------------
# Wire capacitance of the signal nets
#------------------------------------------------------------------------------

# A *D_NET total holds the net's coupling capacitance but, under PIN_CAP NONE,
# no pin capacitance, so the Liberty input capacitance is added to it

names = {}
wire_cap = 0.0
spef_nets = 0
spef_ends = 0
skipped_power = 0
missing_in_def = 0
c_unit = None
spef_design = None
pin_cap_flow = None
with open(spef_path) as channel:
    for line in channel:
        if line.startswith("*END"):
            spef_ends += 1
        elif line.startswith("*D_NET"):
            words = line.split()
            name = words[1]
            if name.startswith("*"):
                name = names.get(name[1:], name)
            name = name.replace("\\", "")
            if name in special_nets:
                skipped_power += 1
                continue
            if name not in def_nets:
                missing_in_def += 1
            wire_cap += float(words[2])
            spef_nets += 1
        elif line.startswith("*C_UNIT"):
            words = line.split()
            c_unit = (float(words[1]), words[2].upper())
        elif line.startswith("*DESIGN_FLOW"):
            pin_cap_flow = re.search(r'"PIN_CAP\s+(\w+)"', line)
        elif line.startswith("*DESIGN "):
            spef_design = line.split('"')[1] if '"' in line else line.split()[1]
        elif re.match(r"\*\d+\s", line):
            number, name = line[1:].split(None, 1)
            names[number] = name.strip()

if c_unit is None or c_unit[1] not in ("PF", "FF"):
    fail("%s has no *C_UNIT in PF or FF" % spef_path)
if not spef_nets:
    fail("%s holds no *D_NET" % spef_path)
if not pin_cap_flow or pin_cap_flow.group(1) != "NONE":
    fail("%s does not declare PIN_CAP NONE, so its totals may hold pin capacitance" % spef_path)
if spef_ends != spef_nets + skipped_power:
    fail("%s closes %d of its %d nets with *END" % (spef_path, spef_ends, spef_nets + skipped_power))
if spef_design != design:
    fail("%s is of design %s, the DEF of %s" % (spef_path, spef_design, design))
if missing_in_def:
    fail("%s has %d nets that the DEF lacks, so it is of another layout" % (spef_path, missing_in_def))
wire_cap *= c_unit[0] * (1.0 if c_unit[1] == "PF" else 1e-3)

#------------------------------------------------------------------------------
# Budget
#------------------------------------------------------------------------------

pico = 1e-12
total = (wire_cap + pin_cap) * pico

# A net held at one rail decouples only through its capacitance to the
# other, so half of the idle capacitance counts, and a net that switches in
# a cycle counts neither way
own = max(0.0, total - 2 * switched_nets) / 2

decap_area = sum(count * decaps[master]["typ"]["area_um2"] for master, count in decap_counts.items())
decap_cap = sum(count * decaps[master]["typ"]["cap_ff"] for master, count in decap_counts.items()) * 1e-15
decap_leak = {corner: sum(count * decaps[master][corner]["leak_nw"] for master, count in decap_counts.items()) * 1e-3
              for corner in corners}
sized_cap = decaps[SIZED_CELL]["typ"]["cap_ff"] * 1e-15
sized_area = decaps[SIZED_CELL]["typ"]["area_um2"]

# Delay against droop: the slope of the first droop step of the chain
try:
    with open(droop_path) as channel:
        steps = [(float(entry["droop_pct"]), float(entry["increase_pct"])) for entry in csv.DictReader(channel)]
    slope = next(increase / droop for droop, increase in steps if droop > 0)
except (OSError, KeyError, ValueError, StopIteration) as error:
    fail("%s: %s" % (droop_path, error))

for key in ("setup_slack_ns", "period_ns"):
    if not isinstance(figures.get(key), (int, float)):
        fail("%s has no %s" % (report_path, key))
slack_share = 100 * figures["setup_slack_ns"] / figures["period_ns"]
allowed_pct = slack_share / slope
average_current = figures["power_mw"] * 1e-3 / VOLTS

# A cell sees the sag of VDD and the rise of VSS together, so the worst drop
# of each rail is added
checks = report.get("checks", {})
if isinstance(checks, list):
    checks = {check.get("name"): check for check in checks}
rail_drops = {}
for item in checks.get("ir", {}).get("items", []):
    found = re.match(r"drop/(\w+)$", item.get("name", ""))
    value = re.search(r"([\d.]+) mV", item.get("text", ""))
    if found and value:
        rail_drops[found.group(1)] = float(value.group(1))
if set(rail_drops) != {"VDD", "VSS"}:
    fail("%s has no drop of VDD and VSS in its ir check" % report_path)
rail_sum = rail_drops["VDD"] + rail_drops["VSS"]
grid_ohm = rail_sum * 1e-3 / average_current
peak_current = switched_whole * VOLTS / (BURST_NS * 1e-9)
grid_drop = peak_current * grid_ohm


def droop(charge_cap, reservoir):
    return charge_cap / (charge_cap + reservoir)


def needed(charge_cap, reservoir, limit):
    return max(0.0, charge_cap * (1 / limit - 1) - reservoir)


rows = []


def title(text):
    if rows:
        rows.append(None)
    rows.append(("#" + "-" * 78, None, None))
    rows.append(("# " + text, None, None))
    rows.append(("#" + "-" * 78, None, None))


def row(name, value, unit, form="%.3f"):
    rows.append((name, form % value if isinstance(value, (int, float)) else value, unit))


def counted(label, counts, area_of):
    if not counts:
        row(label + " count", "0", "none placed")
        return
    for master in sorted(counts):
        row("%s %s" % (label, master), counts[master], "", "%d")
    row(label + " count", sum(counts.values()), "", "%d")
    row(label + " area", sum(count * area_of(master) for master, count in counts.items()), "um2", "%.1f")


title("Inputs")
row("DEF", def_path, "")
row("decap cell table", csv_path, "")
row("sign-off report", report_path, "")
row("report signed this DEF", signed_match, "")
row("parasitics", spef_path, "*C_UNIT %g %s" % c_unit)
row("Liberty", liberty_path, "")

title("Switched capacitance")
row("supply", VOLTS, "V", "%.2f")
row("core_clk period", period / 1e-9, "ns")
row("core_clk frequency", 1e-6 / period, "MHz", "%.1f")
row("clock + sequential + combinational", cell_power * 1e3, "mW")
row("C_sw standard cells", switched / pico, "pF", "%.1f")
row("charge per cycle", switched * VOLTS / pico, "pC", "%.1f")
row("macros", figures["macro_power_mw"], "mW")
row("leakage, within the groups above", figures["leakage_power_mw"], "mW", "%.4f")
row("whole power with macros", figures["power_mw"], "mW")
row("C_sw whole block", switched_whole / pico, "pF", "%.1f")
row("charge per cycle, whole block", switched_whole * VOLTS / pico, "pC", "%.1f")

title("Decap, fill and spare cells")
counted("decap", decap_counts, lambda master: decaps[master]["typ"]["area_um2"])
row("decap capacitance, typ", decap_cap / 1e-9, "nF", "%.4f")
for corner in corners:
    row("decap leakage, SPICE, %s" % corner, decap_leak[corner], "uW", "%.3f")
counted("fill", fill_counts, lambda master: areas[master])
counted("spare", spare_counts, lambda master: areas[master])

title("Capacitance between the rails (estimate)")
row("signal nets in the SPEF", spef_nets, "", "%d")
row("SPEF nets that are power nets", skipped_power, "skipped", "%d")
row("C_wire, sum of *D_NET totals", wire_cap, "pF", "%.1f")
if isinstance(figures.get("wire_capacitance_typ_1p20V_25C_pf"), (int, float)):
    row("report wire capacitance, typ", figures["wire_capacitance_typ_1p20V_25C_pf"], "pF", "%.1f")
row("connected cell inputs", pin_count, "", "%d")
row("pins on masters outside the Liberty", outside_pins, "not counted (%s)" % " ".join(unlisted_masters), "%d")
row("C_pin, Liberty input capacitance", pin_cap, "pF", "%.1f")
row("C_total = C_wire + C_pin", total / pico, "pF", "%.1f")
row("C_sw_nets = P_switching / (V^2 f)", switched_nets / pico, "pF", "%.1f")
row("C_own = (C_total - 2 C_sw_nets) / 2", own / pico, "pF", "%.1f")

title("Droop that timing allows")
row("setup slack, worst mode and corner", figures["setup_slack_ns"], "ns", "%.3f")
row("slack as a share of the period", slack_share, "%", "%.2f")
row("delay increase per 1% of VDD droop", slope, "%", "%.2f")
row("droop allowed below the slow corner", allowed_pct, "% of VDD", "%.2f")
row("", allowed_pct / 100 * VOLTS * 1e3, "mV", "%.1f")

title("Block grid, peak of a cycle's charge in %.1f ns" % BURST_NS)
row("static drop of VDD, worst", rail_drops["VDD"], "mV", "%.2f")
row("static rise of VSS, worst", rail_drops["VSS"], "mV", "%.2f")
row("static drop across a cell, sum", rail_sum, "mV", "%.2f")
row("average current", average_current * 1e3, "mA", "%.1f")
row("grid resistance, both rails", grid_ohm * 1e3, "mohm", "%.1f")
row("peak current, whole block", peak_current, "A", "%.3f")
row("dynamic drop in the block grid", grid_drop * 1e3, "mV", "%.1f")
row("", 100 * grid_drop / VOLTS, "% of VDD", "%.2f")
row("left to the chip's network", allowed_pct - 100 * grid_drop / VOLTS, "% of VDD", "%.2f")
row("grid time constant with decap and C_own", grid_ohm * (decap_cap + own) / pico, "ps", "%.1f")

title("Bound if the cycle's charge came from local capacitance alone")
row("dV/V whole block, decap + C_own", 100 * droop(switched_whole, decap_cap + own), "%", "%.1f")
need = needed(switched_whole, own, allowed_pct / 100)
row("decap for the allowed droop", need / 1e-9, "nF", "%.2f")
row("  as %s cells" % SIZED_CELL, need / sized_cap, "area %.0f um2" % (need / sized_cap * sized_area), "%.0f")

#------------------------------------------------------------------------------
# Table
#------------------------------------------------------------------------------

width = max(len(entry[0]) for entry in rows if entry and entry[1] is not None)
value_width = max(len(entry[1]) for entry in rows if entry and entry[1] is not None and len(entry[1]) < 16)
for entry in rows:
    if entry is None:
        print()
    elif entry[1] is None:
        print(entry[0])
    elif len(entry[1]) >= 16:
        print(("%-*s  %s  %s" % (width, entry[0], entry[1], entry[2])).rstrip())
    else:
        print(("%-*s  %*s  %s" % (width, entry[0], value_width, entry[1], entry[2])).rstrip())
