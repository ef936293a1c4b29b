#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "SN", "CON", "rd_out"}
COLUMNS = 4
PAIRS = {"west": (0, 1), "east": (2, 3)}

parser = argparse.ArgumentParser(description="Count the context store's cells by macro column in a top netlist.")
parser.add_argument("netlist", help="gate-level netlist of lzd_top")
parser.add_argument("cells", help="cell usage report of the same run, for the cell areas")
args = parser.parse_args()


def column_of(macro):
    return 2 * (macro // 8) + macro % 2


# CELL AREAS
areas = {}
with open(args.cells) as report:
    for line in report:
        fields = line.split()
        if len(fields) == 3 and re.fullmatch(r"\d+", fields[0]) and re.fullmatch(r"[\d.]+", fields[1]):
            areas[fields[2]] = float(fields[1]) / int(fields[0])
if not areas:
    sys.exit(f"FAIL no cell areas in {args.cells}")

# NETLIST
text = open(args.netlist).read()
module = re.search(r"\bmodule\s+lzd_top\b(.*?)\bendmodule\b", text, re.S)
if not module:
    sys.exit(f"FAIL no module lzd_top in {args.netlist}")
body = module.group(1)

instance_re = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
pin_re = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
keywords = {"input", "output", "wire", "inout", "assign", "reg"}

instances = {}
drivers = {}
loads = defaultdict(list)
for match in instance_re.finditer(body):
    cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    if cell in keywords:
        continue
    instances[name] = cell
    for pin, expression in pin_re.findall(pins):
        nets = [net.strip().lstrip("\\") for net in expression.strip("{} \n").split(",")]
        for net in nets:
            if not net or re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ]+", net):
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)
if not instances:
    sys.exit("FAIL no cell instances parsed")


# ENDPOINT GROUPS
# A column's registers are named column_*[c]; its macros are g_store[m] with column_of(m) == c.
def kind(name):
    cell = instances[name]
    if cell.startswith("DFF") or cell.startswith("SDF"):
        return "register"
    if cell.startswith("fakeram") or cell.startswith("fakeregfile") or cell == "lzd_part":
        return "macro"
    if cell.startswith("ICG"):
        return "gate"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def group(name):
    found = re.match(r"u_ctx_store\.column_\w+\[(\d)\]", name)
    if found:
        return int(found.group(1))
    found = re.match(r"u_ctx_store\.g_store\[(\d+)\]", name)
    if found:
        return column_of(int(found.group(1)))
    return "other"


fanout = defaultdict(list)
fanin = defaultdict(list)
for net, driver in drivers.items():
    for load in loads.get(net, []):
        fanout[driver].append(load)
        fanin[load].append(driver)


def reach(start, edges):
    seen = set()
    groups = set()
    stack = list(edges[start])
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        role = kind(name)
        if role in ("logic", "gate"):
            stack.extend(edges[name])
        elif role != "tie":
            groups.add(group(name))
    return groups


# COUNT
registers = defaultdict(lambda: defaultdict(int))
register_area = defaultdict(float)
local = defaultdict(lambda: defaultdict(int))
feeding = defaultdict(int)
for name in instances:
    role = kind(name)
    if role == "register":
        column = group(name)
        if column != "other":
            word = re.match(r"u_ctx_store\.(column_\w+)\[", name).group(1)
            registers[column][word] += 1
            register_area[column] += areas[instances[name]]
        continue
    if role not in ("logic", "gate"):
        continue
    sinks = reach(name, fanout)
    if len(sinks) != 1 or "other" in sinks:
        continue
    column = next(iter(sinks))
    sources = reach(name, fanin)
    # Primary inputs (the clock, scan enable) have no driver and so no group.
    if sources <= {column}:
        local[column][instances[name]] += 1
    else:
        feeding[column] += 1

missing = [cell for column in local for cell in local[column] if cell not in areas]
if missing:
    sys.exit(f"FAIL cells without an area in the report: {' '.join(sorted(set(missing)))}")

print("column  registers  gates  logic  cells  area_um2  fed_from_outside")
totals = {}
for column in range(COLUMNS):
    flops = sum(registers[column].values())
    gates = sum(count for cell, count in local[column].items() if cell.startswith("ICG"))
    logic = sum(count for cell, count in local[column].items() if not cell.startswith("ICG"))
    area = register_area[column] + sum(count * areas[cell] for cell, count in local[column].items())
    totals[column] = (flops, gates, logic, flops + gates + logic, area)
    print(f"{column:6d}  {flops:9d}  {gates:5d}  {logic:5d}  {flops + gates + logic:5d}  {area:8.1f}  {feeding[column]:16d}")
    if flops == 0:
        sys.exit(f"FAIL column {column} has no registers named column_*[{column}]")
for column in range(COLUMNS):
    print(f"column {column} registers: " + ", ".join(f"{word} {count}" for word, count in sorted(registers[column].items())))
for pair, columns in PAIRS.items():
    cells = sum(totals[c][3] for c in columns)
    area = sum(totals[c][4] for c in columns)
    print(f"pair channel {pair} (columns {columns[0]} and {columns[1]}): {cells} cells, {area:.1f} um2")
