#!/usr/bin/env python3
"""Counts the macro instances of the final netlists by master against the memory map."""

import argparse
import re
import sys
from collections import Counter

TABLE_TITLE = "Macro instances by level"
COLUMNS = ["Master", "Level", "Each", "Copies", "Total"]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam", "specify", "endspecify"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d[\w']*|/\*.*?\*/|//[^\n]*|\S", re.S)


class MapError(Exception):
    pass


# MEMORY MAP TABLE
def read_list_table(path, title):
    """Rows of the one list-table with this title, each a list of cell texts."""
    lines = open(path, encoding="utf-8").read().split("\n")
    starts = [number for number, line in enumerate(lines)
              if re.fullmatch(r"\.\. list-table::\s*" + re.escape(title) + r"\s*", line)]
    if len(starts) != 1:
        raise MapError(f"{path}: {len(starts)} list-tables titled '{title}', expected 1")

    rows = []
    for number in range(starts[0] + 1, len(lines)):
        line = lines[number]
        if not line.strip():
            continue
        if not line.startswith("   "):
            break
        body = line[3:]
        if body.startswith(":"):
            continue
        row_start = re.fullmatch(r"\* - ?(.*)", body)
        cell_start = re.fullmatch(r"  - ?(.*)", body)
        if row_start:
            rows.append([row_start.group(1).strip()])
        elif cell_start and rows:
            rows[-1].append(cell_start.group(1).strip())
        else:
            raise MapError(f"{path}:{number + 1}: line not parsed in '{title}': {line.strip()}")
    return rows


def literal(text):
    return text.strip().strip("`")


def number(text, where):
    if not re.fullmatch(r"\d[\d,]*", text):
        raise MapError(f"{where}: '{text}' is not a count")
    return int(text.replace(",", ""))


def read_map(path):
    """{master: (level, each, copies)} and the block's total, checked against themselves."""
    rows = read_list_table(path, TABLE_TITLE)
    if not rows or rows[0] != COLUMNS:
        raise MapError(f"{path}: '{TABLE_TITLE}' must have the columns {', '.join(COLUMNS)}")

    masters = {}
    total = None
    for row in rows[1:]:
        where = f"{path}: '{TABLE_TITLE}' row '{row[0]}'"
        if len(row) != len(COLUMNS):
            raise MapError(f"{where}: {len(row)} cells, expected {len(COLUMNS)}")
        if row[0] == "Total":
            if any(row[1:4]):
                raise MapError(f"{where}: only the last cell is filled in")
            total = number(row[4], where)
            continue
        master, level = literal(row[0]), literal(row[1])
        each, copies, row_total = (number(cell, where) for cell in row[2:])
        if each * copies != row_total:
            raise MapError(f"{where}: {each} x {copies} is not {row_total}")
        if master in masters:
            raise MapError(f"{where}: master listed twice")
        masters[master] = (level, each, copies)
    if not masters or total is None:
        raise MapError(f"{path}: '{TABLE_TITLE}' has no masters or no total row")
    if sum(each * copies for _, each, copies in masters.values()) != total:
        raise MapError(f"{path}: '{TABLE_TITLE}' rows do not add up to the total {total}")
    return masters, total


# NETLISTS
def read_netlist(path):
    """{module: Counter of instance masters} for every module of a structural netlist."""
    text = open(path, encoding="utf-8").read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "module":
            current = tokens[index + 1]
            if current in modules:
                raise MapError(f"{path}: module {current} defined twice")
            modules[current] = Counter()
        elif token == "endmodule" or current is None:
            current = None
            index += 1
            continue
        elif token not in KEYWORDS and re.match(r"[A-Za-z_\\]", token):
            following = tokens[index + 1] if index + 1 < len(tokens) else ""
            after = tokens[index + 2] if index + 2 < len(tokens) else ""
            if following == "#" or (re.match(r"[A-Za-z_\\]", following) and after == "("):
                modules[current][token] += 1
        # end of the statement, outside any parentheses
        depth = 0
        while index < len(tokens) and not (tokens[index] == ";" and depth == 0):
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
            elif tokens[index] == "endmodule":
                raise MapError(f"{path}: statement in module {current} not closed by ';'")
            index += 1
        index += 1
    if current is not None:
        raise MapError(f"{path}: module {current} has no endmodule")
    return modules


def flatten(modules, name, path):
    """Leaf masters under module name, through the modules that the same netlist defines."""
    if name not in modules:
        raise MapError(f"{path}: no module {name}")
    leaves = Counter()
    for master, count in modules[name].items():
        if master in modules:
            for leaf, leaf_count in flatten(modules, master, path).items():
                leaves[leaf] += count * leaf_count
        else:
            leaves[master] += count
    return leaves


def read_cells(lefs):
    cells = set()
    for lef in lefs:
        cells.update(re.findall(r"^MACRO\s+(\S+)", open(lef, encoding="utf-8").read(), re.M))
    if not cells:
        raise MapError("no standard cell in the cell LEFs")
    return cells


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--part", required=True, help="partition's final netlist")
    parser.add_argument("--top", required=True, help="top's final netlist")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        masters, total = read_map(arguments.map)
        cells = read_cells(arguments.cell_lef)
        part = flatten(read_netlist(arguments.part), "lzd_part", arguments.part)
        top = flatten(read_netlist(arguments.top), "lzd_top", arguments.top)
    except (OSError, UnicodeDecodeError, MapError) as error:
        print(f"MEMORY MAP check failed: {error}")
        return 1

    # The top instantiates the partition as a master of its own, which the partition's netlist
    # fills in; every master that is neither a kit cell nor the partition is a macro.
    copies = top.pop("lzd_part", 0)
    levels = {"lzd_part": (part, copies), "lzd_top": (top, 1)}
    faults = []
    counted = Counter()
    print(f"MEMORY MAP {arguments.top}: {copies} partition instances")
    for level, (leaves, level_copies) in levels.items():
        for master, count in sorted(leaves.items()):
            if master in cells:
                continue
            counted[master] += count * level_copies
            print(f"MEMORY MAP {level}: {count} x {master}, {level_copies} cop{'y' if level_copies == 1 else 'ies'}")
            if master not in masters:
                faults.append(f"{master}: {count} in {level}, not in the map")
            elif masters[master][0] != level:
                faults.append(f"{master}: in {level}, the map has it in {masters[master][0]}")
            elif masters[master][1] != count:
                faults.append(f"{master}: {count} in {level}, the map has {masters[master][1]}")
    for master, (level, each, map_copies) in masters.items():
        if level not in levels:
            faults.append(f"{master}: the map's level {level} is neither lzd_part nor lzd_top")
        elif map_copies != levels[level][1]:
            faults.append(f"{master}: {levels[level][1]} copies of {level} in the top's netlist, the map has {map_copies}")
        if counted[master] != each * map_copies:
            faults.append(f"{master}: {counted[master]} in the block's netlists, {each * map_copies} in the map")

    block = sum(counted.values())
    print(f"MEMORY MAP block: {block} macros in the netlists, {total} in the map")
    if block != total:
        faults.append(f"block: {block} macros in the netlists, {total} in the map")
    for fault in faults:
        print(f"MEMORY MAP mismatch {fault}")
    print(f"MEMORY MAP check {'failed' if faults else 'passed'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
